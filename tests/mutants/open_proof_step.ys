# ----------------------------------------------------------------------------
# open_proof_step.ys : reset and induction step as one AIGER output
# ----------------------------------------------------------------------------

read_rtlil gold.il
read_rtlil gate.il
read_verilog -sv step.v
hierarchy -check -top open_proof_step
proc
flatten
select -assert-none t:$ff t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$mem_v2 t:$memrd_v2 t:$memwr_v2 t:$meminit_v2 t:$anyinit t:$anyseq t:$anyconst t:$initstate
opt -fast
techmap
opt -fast
aigmap
opt_clean
stat
write_aiger step.aig

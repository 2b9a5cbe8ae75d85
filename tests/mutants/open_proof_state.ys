# ----------------------------------------------------------------------------
# open_proof_state.ys : both unit copies with registers as ports
# ----------------------------------------------------------------------------

# Golden copy
read_slang -f gold.f
proc
flatten
chformal -remove
opt_clean
memory_collect
memory_map
opt_dff -nodffe -nosdff
# undriven and x bits to 0, the same in both copies
setundef -undriven -zero
opt_clean
expose -evert-dff t:*
opt_clean
select -assert-none t:$ff t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$mem_v2 t:$memrd_v2 t:$memwr_v2 t:$meminit_v2 t:$anyinit t:$anyseq t:$anyconst t:$initstate
rename -top gold
tee -q -o gold_state.txt portlist
write_json gold.json
write_rtlil gold.il
design -reset

# Mutated copy
read_slang -f gate.f
proc
flatten
chformal -remove
opt_clean
memory_collect
memory_map
opt_dff -nodffe -nosdff
setundef -undriven -zero
opt_clean
expose -evert-dff t:*
opt_clean
select -assert-none t:$ff t:$dff t:$dffe t:$adff t:$adffe t:$aldff t:$aldffe t:$sdff t:$sdffe t:$sdffce t:$dffsr t:$dffsre t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$mem_v2 t:$memrd_v2 t:$memwr_v2 t:$meminit_v2 t:$anyinit t:$anyseq t:$anyconst t:$initstate
rename -top gate
tee -q -o gate_state.txt portlist
write_json gate.json
write_rtlil gate.il

# ----------------------------------------------------------------------------
# open_proof.ys : miter of two unit copies as an AIGER model
# ----------------------------------------------------------------------------

# Golden copy
read_slang -f gold.f
proc
flatten
chformal -remove
rename -top gold
design -stash gold

# Mutated copy
read_slang -f gate.f
proc
flatten
chformal -remove
rename -top gate
design -stash gate

# Miter
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
read_verilog -sv -formal miter.v
hierarchy -check -top open_proof_miter
proc
flatten
opt_clean

# Model
memory_collect
memory_map
# Undriven bits, such as the front end's read past the end of its queue,
# are tied to 0 in both copies. A free value in each copy would part
# them where the RTL leaves the value open.
setundef -undriven -zero
async2sync
dffunmap
setundef -zero
setundef -zero -init
opt -keepdc -fast -nodffe -nosdff
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
opt_clean
stat
write_aiger -zinit miter.aig

# ----------------------------------------------------------------------------
# unit_synth.tcl : gatesyn synthesis of one unit for a proof
# ----------------------------------------------------------------------------

set_thread_count $::env(UNIT_THREADS)

# Libraries
read_liberty $::env(SLOW_LIBS)
read_lef     $::env(TECH_LEF) $::env(CELL_LEFS)
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Design, with the block's register policy
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set params {}
foreach p $::env(UNIT_PARAMS) {
    lappend params -parameter $p
}
read_rtl -top $::env(UNIT_TOP) {*}$params {*}$::env(UNIT_RTL)
read_sdc $::env(UNIT_SDC)

# Build
synthesize -effort high
write_netlist -flat $::env(UNIT_NETLIST)

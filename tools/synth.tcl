# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of dingle_tps
# ----------------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The standard cells come first, since the first Liberty file sets the units.
read_liberty $::env(SLOW_LIBS)
read_lef     $::env(TECH_LEF) $::env(CELL_LEFS)

set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and are neither dropped nor merged, so that the
# RTL check and the scan chains see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort high

file mkdir $reports
report_results
report_design_area
report_checks -path_count 5 > $reports/synth_paths.rpt
report_cell_usage -flat     > $reports/synth_cells.rpt

write_netlist -flat $netlist

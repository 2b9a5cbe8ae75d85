# ----------------------------------------------------------------------------
# reroute.tcl : nets split by wire ordering, routed again
# ----------------------------------------------------------------------------

# The nets come from scripts/check_split_nets.py, run on the ECO stage's DEF.
# Sign-off's extraction orders each net's DEF wires again, and on a few nets
# that ordering cuts the wire although its shapes touch. Routed again, such
# a net takes another shape.

source flow/setup.tcl

# ----------------------------------------------------------------------------
# Net list
# ----------------------------------------------------------------------------

set handle [open $::env(REROUTE_NETS)]
set names {}
set complete 0
foreach line [split [read $handle] \n] {
    if {[string match "# end of list*" $line]} { set complete 1; continue }
    set line [string trim [lindex [split $line #] 0]]
    if {$line ne ""} { lappend names $line }
}
close $handle
if {!$complete} { error "reroute: $::env(REROUTE_NETS) has no end line, so the check did not finish" }

# An empty list keeps the ECO stage's layout, whose own checks stand. It is
# copied by content, since file copy would copy a link as a link.
if {![llength $names]} {
    foreach suffix {odb def v} {
        file delete -force $build/final.$suffix
        set source [open $build/eco.$suffix rb]
        set target [open $build/final.$suffix wb]
        fcopy $source $target
        close $source
        close $target
    }
    puts "reroute: no net split, final layout is the ECO stage's"
    exit 0
}

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

load_stage eco {slow fast}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

remove_fillers
global_route -start_incremental
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "reroute: no net $name in the ECO stage's layout" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts "reroute: $name"
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -bottom_routing_layer [lindex $detail_layers 0] -top_routing_layer [lindex $detail_layers 1] \
    -output_drc $build/reports/reroute_drc.rpt -verbose 1
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The same cut resistances and extraction as the ECO stage
set handle [open $tech_lef]
set layer ""
foreach line [split [read $handle] \n] {
    if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name; set cut 0; continue }
    if {[regexp {^END (\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
    if {$layer eq ""} continue
    if {[regexp {^\s+TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
close $handle
extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules

set handle [open $build/reports/reroute_drc.rpt]
set drc [regexp -all {violation type:} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/reroute_antenna.rpt]
puts "reroute router violations: $drc"
puts "reroute antenna violations: $antennas"

save_stage final
report_corners reroute {slow fast}

set failing 0
foreach corner {slow fast} {
    foreach side {max min} {
        lassign [corner_slacks $corner $side] wns tns ends
        incr failing $ends
    }
}
puts "reroute failing ends: $failing"
if {$failing || $drc || $antennas} {
    error "reroute: $failing failing ends, $drc router violations and $antennas antenna violations"
}

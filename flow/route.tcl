# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing, antennas and fill
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage cts {slow fast}

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set_macro_extension 2

global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build/reports/route_congestion.rpt

estimate_parasitics -global_routing
report_corners route_grt {slow fast}

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repair.rpt

estimate_parasitics -global_routing
report_corners route_repair {slow fast}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose

# ----------------------------------------------------------------------------
# Fill and detailed route
# ----------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer [lindex $detail_layers 0] -top_routing_layer [lindex $detail_layers 1] \
    -output_drc $build/reports/route_drc.rpt -verbose 1

global_connect

# ----------------------------------------------------------------------------
# Supplies, violations and open nets
# ----------------------------------------------------------------------------

proc loose_supply_pins {block} {
    set loose {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $loose
}

proc unrouted_nets {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend open [$net getName] }
    }
    return $open
}

proc router_violations {file} {
    if {![file exists $file]} { return 0 }
    set count 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[string match "*violation type:*" $line]} { incr count }
    }
    close $handle
    return $count
}

set loose [loose_supply_pins $block]
set open  [unrouted_nets $block]
set drc   [router_violations $build/reports/route_drc.rpt]
check_antennas -report_file $build/reports/route_antenna.rpt

puts [format "route supply pins off their net: %d" [llength $loose]]
puts [format "route router violations: %d" $drc]
puts [format "route unrouted nets: %d" [llength $open]]
foreach name [lrange $open 0 19] { puts "  unrouted $name" }

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

save_stage route
save_stage final

# The databases are written first, because extraction drops the router's
# patches.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corners route {slow fast}
report_stage route

if {[llength $loose]} { error "[llength $loose] supply pins are off their net, first [lindex $loose 0]" }
set allowed_drc  [expr {[info exists ::env(ROUTE_DRC_ALLOWED)] ? $::env(ROUTE_DRC_ALLOWED) : 0}]
set allowed_open [expr {[info exists ::env(ROUTE_OPEN_ALLOWED)] ? $::env(ROUTE_OPEN_ALLOWED) : 0}]
if {$drc > $allowed_drc || [llength $open] > $allowed_open} {
    error "route: $drc router violations and [llength $open] unrouted nets, against $allowed_drc and $allowed_open allowed"
}

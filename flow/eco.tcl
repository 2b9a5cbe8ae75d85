# ----------------------------------------------------------------------------
# eco.tcl : timing and slew repair on the routed block
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage route {slow fast}

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
set eco_hold     [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.0}]

proc extract {} {
    extract_parasitics -for_timing -ext_model_file $::platform/rcx_patterns.rules
}

# ----------------------------------------------------------------------------
# What is left to fix
# ----------------------------------------------------------------------------

extract
report_corners eco_before {slow fast}

proc eco_faults {setup_margin hold_margin} {
    set faults 0
    foreach corner {slow fast} {
        lassign [corner_slacks $corner max] wns
        if {$wns ne "-" && $wns < $setup_margin} { incr faults }
        lassign [corner_slacks $corner min] wns
        if {$wns ne "-" && $wns < $hold_margin} { incr faults }
    }
    expr {$faults + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

set faults [eco_faults $setup_margin $eco_hold]
puts "eco faults: $faults"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Pins and places of every net's cells, to find the nets that the edits touch
proc net_terms {block} {
    set terms [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        dict set terms [$net getName] [lsort $pins]
    }
    return $terms
}

if {$faults} {
    set before [net_terms $block]
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin [expr {max($eco_hold, $hold_margin)}]
    detailed_placement

    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
        }
        if {[dict exists $before $name] && [dict get $before $name] eq [lsort $pins]} continue
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr touched
    }
    puts "eco nets rerouted: $touched"

    global_route -end_incremental
    filler_placement $fill_cells
    global_connect
    detailed_route -bottom_routing_layer [lindex $detail_layers 0] -top_routing_layer [lindex $detail_layers 1] \
        -output_drc $build/reports/eco_drc.rpt -verbose 1
    global_connect
    check_placement -verbose
    extract
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set drc 0
if {[file exists $build/reports/eco_drc.rpt] && $faults} {
    set handle [open $build/reports/eco_drc.rpt]
    set drc [regexp -all {violation type:} [read $handle]]
    close $handle
}
puts "eco router violations: $drc"

save_stage eco
save_stage final
report_corners eco {slow fast}
report_stage eco

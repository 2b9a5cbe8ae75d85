# ----------------------------------------------------------------------------
# eco.tcl : timing and slew repair on the routed block
# ----------------------------------------------------------------------------

source flow/setup.tcl

# Sign-off reads the platform's standard-cell Liberty, which reads up to
# 150 ps faster on the worst slow path than the kit's, so the ECO times with
# it. The platform's SRAM files give max_capacitance in farads under a pF
# unit, so the kit's stay.
foreach corner {slow fast} {
    set ${corner}_libs [lmap lib [set ${corner}_libs] {
        set local $platform/lib/[file tail $lib]
        expr {[string match sg13g2_stdcell_* [file tail $lib]] && [file exists $local] ? $local : $lib}
    }]
}
load_stage route {slow fast}

set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# The parasitics are sign-off's: OpenROAD extracts the DEF with the kit's
# nominal rules, and each corner takes its own scaled copy (the views' SPEF
# step). The layout tool's timer then reads within 5 ps of sign-off's, which
# the margins cover.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.02}]
set eco_hold     [expr {[info exists ::env(ECO_HOLD_MARGIN)]  ? $::env(ECO_HOLD_MARGIN)  : 0.01}]

proc extract {} {
    set work $::build/eco_rc
    file mkdir $work
    write_def $work/final.def
    exec env FLOW_BUILD=$work VIEWS_STEP=spef VIEWS_OUT=$work \
        openroad -exit -no_splash -threads $::env(THREADS) flow/views.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner $work/${::design_top}_$corner.spef
    }
}

# ----------------------------------------------------------------------------
# What is left to fix
# ----------------------------------------------------------------------------

extract
report_corners eco_before {slow fast}
source flow/reset_tree.tcl
report_reset_slacks eco_before_reset $pix_reset_sync {slow fast}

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
# Constant chains
# ----------------------------------------------------------------------------

# Placement gives every constant pin a tie cell near by. A buffer or
# inverter behind a tie cell would carry a constant whose slew the timer
# never checks, so any such cell stops the flow here.
proc constant_repeaters {block} {
    set found [dict create]
    set frontier {}
    foreach inst [$block getInsts] {
        if {[dict exists $::tie_cells [[$inst getMaster] getName]]} { lappend frontier [[$inst getFirstOutput] getNet] }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {_(buf|inv|dlygate\w*)_\d+$} [[$inst getMaster] getName]]} continue
            if {[dict exists $found [$inst getName]]} continue
            dict set found [$inst getName] 1
            lappend frontier [[$inst getFirstOutput] getNet]
        }
    }
    return [dict keys $found]
}

set chained [constant_repeaters $block]
puts "eco buffers and inverters behind tie cells: [llength $chained]"
if {[llength $chained]} { error "eco: [llength $chained] buffers and inverters carry a constant, first [lrange $chained 0 4]" }

# ----------------------------------------------------------------------------
# Scan enable port
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en constant, so port buffering left it
# out and its port drives logic directly.
set scan_en_net [[$block findBTerm scan_en] getNet]
set scan_en_loads [llength [$scan_en_net getITerms]]
set scan_en_first [[[lindex [$scan_en_net getITerms] 0] getInst] getMaster]
set scan_en_buffered [expr {$scan_en_loads == 1 && [string match "sg13g2_buf_*" [$scan_en_first getName]]}]
puts "eco scan_en port loads: $scan_en_loads"

set edits [expr {!$scan_en_buffered}]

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

# A round reroutes what it changed, which can move a few ends by some ps
# either way. The first round repairs to the margins, and later rounds run
# only while an end fails, three rounds at most, because a round at positive
# slack that the repair cannot improve only reroutes and can lose time.
set rounds 0
while {($faults || $edits) && $rounds < 3} {
    incr rounds
    puts "eco round $rounds"
    set before [net_terms $block]
    remove_fillers
    global_route -start_incremental

    if {!$scan_en_buffered} {
        insert_buffer -net scan_en -buffer_cell sg13g2_buf_4 -buffer_name scan_en_port
        set scan_en_buffered 1
    }
    global_connect

    if {$faults} {
        repair_design
        repair_timing -setup -setup_margin $setup_margin
        # The tree stage's hold margin would buffer 168 ends here that
        # already hold at both corners, 3,092 buffers in all.
        repair_timing -hold -hold_margin $eco_hold
    }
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
    report_corners eco_round$rounds {slow fast}

    set edits 0
    set faults [eco_faults 0 0]
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set drc 0
if {[file exists $build/reports/eco_drc.rpt] && $rounds} {
    set handle [open $build/reports/eco_drc.rpt]
    set drc [regexp -all {violation type:} [read $handle]]
    close $handle
}
puts "eco router violations: $drc"
set antennas [check_antennas -report_file $build/reports/eco_antenna.rpt]
puts "eco antenna violations: $antennas"

save_stage eco
save_stage final
report_corners eco {slow fast}
report_reset_slacks eco_reset $pix_reset_sync {slow fast}
report_stage eco

# Failing ends after the last repair stop the flow, unless the count allowed
# is raised for misses that sign-off's pending list carries.
set failing 0
foreach corner {slow fast} {
    foreach side {max min} {
        lassign [corner_slacks $corner $side] wns tns ends
        incr failing $ends
    }
}
set allowed_failing [expr {[info exists ::env(ECO_FAILING_ALLOWED)] ? $::env(ECO_FAILING_ALLOWED) : 0}]
puts "eco failing ends: $failing"
if {$failing > $allowed_failing || $drc > 0 || $antennas > 0} {
    error "eco: $failing failing ends, $drc router violations and $antennas antenna violations,\
        against $allowed_failing, 0 and 0 allowed"
}

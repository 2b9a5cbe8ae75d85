# ----------------------------------------------------------------------------
# setup.tcl : libraries, layers and stage hand-over
# ----------------------------------------------------------------------------

set build    $::env(FLOW_BUILD)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

source flow/dingle_tps/config.tcl

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# LEF views are the platform's, as sign-off reads them; a macro that the
# platform lacks comes from the kit.
proc view_lef {name} {
    set local $::platform/lef/$name.lef
    if {[file exists $local]} { return $local }
    return $::kit/sg13g2_sram/lef/$name.lef
}

set tech_lef  [view_lef sg13g2_tech]
set cell_lef  [view_lef sg13g2_stdcell]
set slow_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_lefs {}
foreach macro $macro_masters {
    lappend macro_lefs [view_lef $macro]
    lappend slow_libs  $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    lappend fast_libs  $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}

# Stages up to global route time the slow corner alone; from the clock tree
# on, hold is repaired at the fast corner too.
proc read_libraries {{corners slow}} {
    global tech_lef cell_lef macro_lefs slow_libs fast_libs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    if {$corners eq "slow"} {
        foreach lib $slow_libs { read_liberty $lib }
        return
    }
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
}

# ----------------------------------------------------------------------------
# Wires and layers
# ----------------------------------------------------------------------------

proc set_wire_values {} {
    global platform signal_layers clock_layers
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# ----------------------------------------------------------------------------
# Stage hand-over
# ----------------------------------------------------------------------------

proc read_constraints {} {
    read_sdc constraints/func.sdc
}

proc load_stage {name {corners slow}} {
    global build
    read_libraries $corners
    read_db $build/$name.odb
    set_wire_values
    read_constraints
    set_dont_use $::dont_use_cells
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

# Worst and total negative setup slack of the paths that one clock captures
proc clock_slacks {clock} {
    set worst [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
    if {![llength $worst]} { return {- -} }
    set wns [[lindex $worst 0] slack]
    set tns 0.0
    foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max 0.0] {
        set tns [expr {$tns + [$path slack]}]
    }
    list [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]
}

# Failing setup ends by unit, the first part of the end's instance path
proc report_units {file} {
    set worst [dict create]
    set count [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [$path endpoint]
        set name [get_full_name $pin]
        set unit "(ports)"
        if {[string first / $name] > 0} { set unit "(top level)" }
        if {[string first . $name] > 0} { regsub {[.\[].*$} $name "" unit }
        set slack [sta::time_sta_ui [$path slack]]
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} { dict set worst $unit $slack }
        dict incr count $unit
    }
    set out [open $file w]
    puts $out [format "%-20s %10s %8s" unit "wns (ns)" ends]
    foreach unit [lsort [dict keys $worst]] {
        puts $out [format "%-20s %10.3f %8d" $unit [dict get $worst $unit] [dict get $count $unit]]
    }
    close $out
}

# Worst slack and total negative slack at one corner, setup (max) or hold (min)
proc corner_slacks {corner side} {
    set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack \
                   -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
    if {![llength $paths]} {
        set paths [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack -group_path_count 1]
        if {![llength $paths]} { return {- 0.0 0} }
        return [list [sta::time_sta_ui [[lindex $paths 0] slack]] 0.0 0]
    }
    set tns 0.0
    foreach path $paths { set tns [expr {$tns + [$path slack]}] }
    list [sta::time_sta_ui [[lindex $paths 0] slack]] [sta::time_sta_ui $tns] [llength $paths]
}

proc report_corners {name corners} {
    foreach corner $corners {
        foreach side {max min} check {setup hold} {
            lassign [corner_slacks $corner $side] wns tns ends
            puts [format "%s %s %s wns %s ns tns %.3f ns, %d failing ends" $name $corner $check $wns $tns $ends]
        }
    }
}

proc report_stage {name} {
    global build
    set reports $build/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 > $reports/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_drv.rpt
    report_units $reports/${name}_units.rpt
    foreach clock {pix_clk fab_clk} {
        lassign [clock_slacks $clock] wns tns
        if {$wns eq "-"} {
            puts "$name $clock setup: no path"
        } else {
            puts [format "%s %s setup wns %.3f ns tns %.3f ns" $name $clock $wns $tns]
        }
    }
    report_design_area
}

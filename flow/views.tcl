# ----------------------------------------------------------------------------
# views.tcl : abstract, parasitics, constraints and timing models
# ----------------------------------------------------------------------------

source flow/setup.tcl

set step   $::env(VIEWS_STEP)
set out    $::env(VIEWS_OUT)
set work   $out/work
file mkdir $work

# Sign-off reads the platform's Liberty where the platform has it, and the
# kit's otherwise. The kit's standard cells (revision 0.1.4) read up to
# 150 ps slower on the worst path at the slow corner than the platform's
# (0.1.3), so the views take sign-off's files.
proc view_libs {corner} {
    lmap lib [set ::${corner}_libs] {
        set local $::platform/lib/[file tail $lib]
        expr {[file exists $local] ? $local : $lib}
    }
}

# A session of one corner defines none, as sign-off's sessions do.
proc read_corners {corners} {
    if {[llength $corners] == 1} {
        foreach lib [view_libs $corners] { read_liberty $lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [view_libs $corner] { read_liberty -corner $corner $lib }
    }
}

proc read_view_spefs {corners} {
    global out design_top
    foreach corner $corners {
        set file $out/${design_top}_$corner.spef
        if {[llength $corners] == 1} { read_spef $file } else { read_spef -corner $corner $file }
    }
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$step eq "lef"} {
    read_db $build/final.odb
    write_abstract_lef -bloat_occupied_layers $work/abstract.lef

    # The writer also blocks TopMetal1 over the whole die. That layer holds
    # only the supply straps, which are pins, so its obstruction is dropped.
    set handle [open $work/abstract.lef]
    set text [read $handle]
    close $handle
    set dropped [regsub {(\n  OBS\n(?:    LAYER Metal\d ;\n     RECT [^\n]*\n)*)    LAYER TopMetal1 ;\n     RECT [^\n]*\n} \
                     $text {\1} text]
    if {!$dropped} { error "views: no TopMetal1 obstruction found in $work/abstract.lef" }
    set handle [open $out/$design_top.lef w]
    puts -nonewline $handle $text
    close $handle
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The layout is read from DEF, which both the layout tool and OpenROAD read.
if {$step eq "spef"} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_def $build/final.def

    # The database carries the flow's wire estimate for the vias (2 ohm a
    # cut), which the extraction would take, so the kit's cut resistances
    # are set again from the technology LEF.
    set cuts {}
    set layer ""
    set handle [open $tech_lef]
    foreach line [split [read $handle] \n] {
        if {[regexp {^LAYER (\S+)} $line -> name]} { set layer $name; set cut 0; continue }
        if {[regexp {^END (\S+)} $line -> name] && $name eq $layer} { set layer ""; continue }
        if {$layer eq ""} continue
        if {[regexp {^\s+TYPE\s+CUT\s*;} $line]} { set cut 1 }
        if {$cut && [regexp {^\s+RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} { dict set cuts $layer $ohms }
    }
    close $handle
    puts "views cut resistances (ohm): $cuts"
    dict for {layer ohms} $cuts {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }

    # One extraction with the kit's nominal rules; each corner's file is a
    # copy with its own capacitance factor.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    source flow/corner_rc.tcl
    write_corner_spefs $work/${design_top}_nominal.spef $out/$design_top
}

# ----------------------------------------------------------------------------
# Stand-alone constraints
# ----------------------------------------------------------------------------

# Port budgets follow the built tree, so each mode's SDC is run on the routed
# block with its parasitics and written out as the timer read it. The file of
# a mode serves both corners; a file of a mode and corner is made in a session
# of that corner alone, as sign-off times it, since the reference register
# nearest the mean clock arrival differs between corners.
if {$step eq "sdc"} {
    set mode $::env(VIEWS_MODE)
    set corners {slow fast}
    set name ${design_top}_$mode
    set title "$design_top $mode mode, stand-alone"
    set scope "the slow and fast corners"
    if {[info exists ::env(VIEWS_CORNER)] && $::env(VIEWS_CORNER) ne ""} {
        set corners $::env(VIEWS_CORNER)
        set name ${design_top}_${mode}_$corners
        set title "$design_top $mode mode at the $corners corner, stand-alone"
        set scope "the $corners corner alone"
    }
    read_corners $corners
    read_db $build/final.odb
    read_view_spefs $corners
    set ::clock_tree_built 1
    source scripts/standalone_sdc.tcl
    write_standalone_sdc constraints/$mode.sdc $out/$name.sdc $title \
        [join [list \
            "Generated by flow/views.tcl and scripts/standalone_sdc.tcl from constraints/$mode.sdc" \
            "and constraints/ports.tcl, on the routed block with its clock trees built." \
            "Port delays count from the clock pin named by -reference_pin, the register" \
            "nearest the mean clock arrival at $scope."] \n]
}

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

if {$step eq "lib"} {
    set corner $::env(VIEWS_CORNER)
    read_corners $corner
    read_db $build/final.odb
    read_view_spefs $corner

    # The model takes the functional mode of its own corner. A driving cell
    # on the clock ports would be counted into every arc, so the
    # set_driving_cell command is left out of the SDC that the model reads.
    set handle [open $out/${design_top}_func_$corner.sdc]
    set kept {}
    set command ""
    foreach line [split [read $handle] \n] {
        append command $line \n
        if {![info complete $command]} continue
        if {![regexp {^\s*set_driving_cell\s} $command]} { append kept $command }
        set command ""
    }
    close $handle
    set handle [open $work/model_func_$corner.sdc w]
    puts -nonewline $handle $kept
    close $handle
    read_sdc $work/model_func_$corner.sdc
    write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $out/${design_top}_$corner.lib
}

# ----------------------------------------------------------------------------
# Slack of the views
# ----------------------------------------------------------------------------

# The final netlist with the views' parasitics under one SDC, at both corners
# in one session or, as sign-off times them, at one corner alone.
if {$step eq "slack"} {
    set corners $::env(SLACK_CORNERS)
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_corners $corners
    read_verilog $out/$design_top.v
    link_design $design_top
    read_view_spefs $corners
    set ::clock_tree_built 1
    read_sdc $::env(SLACK_SDC)

    set handle [open $::env(SLACK_OUT) w]
    puts $handle [format "# %-6s %-6s %-14s %s" corner check group "slack (ns)"]
    foreach corner $corners {
        set scene [expr {[llength $corners] == 1 ? {} : [list -scenes $corner]}]
        foreach side {max min} check {setup hold} {
            foreach group [lsort [sta::path_group_names]] {
                set paths [find_timing_paths -path_delay $side {*}$scene -path_group [list $group] \
                               -group_path_count 1 -endpoint_path_count 1]
                if {![llength $paths]} continue
                set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
                puts $handle [format "%-8s %-6s %-14s %.6f" $corner $check [string map {" " _} $group] $slack]
            }
        }
    }
    close $handle
    puts "views slack: [file tail $::env(SLACK_SDC)] timed at [join $corners { and }], table in $::env(SLACK_OUT)"
}

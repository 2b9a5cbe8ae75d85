# ----------------------------------------------------------------------------
# reset_tree.tcl : balanced buffer tree of a reset net
# ----------------------------------------------------------------------------

# Repair buffers a high-fanout reset into chains: the pixel reset reached its
# registers through up to 28 buffers. The tree here is built before any
# repair, by splitting the loads in half across the longer side of their box
# until a group fits one buffer, and then grouping those buffers the same way
# level by level. Its nets are left alone by later repair.

proc reset_tree_groups {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]

    # Halves of whole groups keep every buffer but the last one full.
    set groups [expr {([llength $sorted] + $limit - 1) / $limit}]
    set split [expr {(($groups + 1) / 2) * $limit}]
    concat [reset_tree_groups [lrange $sorted 0 [expr {$split - 1}]] $limit] \
           [reset_tree_groups [lrange $sorted $split end] $limit]
}

proc reset_tree_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [[$iterm getInst] getLocation] x y }
    list [expr {int($x)}] [expr {int($y)}]
}

# Timing-driven placement has already buffered the net. Its buffers go, and
# their loads come back to the net.
proc collapse_buffers {net} {
    set removed 0
    set frontier [list $net]
    while {[llength $frontier]} {
        set current [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst getFirstOutput] getNet]
            foreach load [$output getITerms] {
                if {![$load isInputSignal]} continue
                $load disconnect
                $load connect $net
                if {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
                    lappend frontier $net
                }
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr removed
        }
    }
    return $removed
}

# Builds the tree on net, whose driver stays; returns the tree's nets.
proc build_reset_tree {net prefix limit leaf_cell upper_cell} {
    set block [ord::get_db_block]
    puts "reset tree on [$net getName]: [collapse_buffers $net] placement buffers removed"
    set site_height [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set points [lmap iterm $loads { concat [reset_tree_pin_location $iterm] [list $iterm] }]
    set tree_nets [list [$net getName]]
    set level 0
    set count 0

    while {[llength $points] > 1} {
        set cell [expr {$level == 0 ? $leaf_cell : $upper_cell}]
        set master [[ord::get_db] findMaster $cell]
        set next {}
        foreach group [reset_tree_groups $points $limit] {
            set name ${prefix}_${level}_$count
            incr count
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            lappend tree_nets [$output getName]

            set x 0
            set y 0
            foreach point $group {
                lassign $point px py iterm
                incr x $px
                incr y $py
                $iterm disconnect
                $iterm connect $output
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group] / $site_height * $site_height}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $output
            set input [$buffer findITerm A]
            lappend next [list $x $y $input]
        }
        set points $next
        incr level
    }

    [lindex $points 0 2] connect $net
    puts "reset tree on [$net getName]: [llength $loads] loads, $level levels, $count buffers"
    return $tree_nets
}

# Net behind the reset mux that follows a synchroniser's last flop
# Timed placement may buffer the synchroniser's output, so the search goes
# on through buffers.
proc reset_tree_net {sync_flop} {
    set block [ord::get_db_block]
    set flop [$block findInst $sync_flop]
    if {$flop eq "NULL"} { error "reset tree: no synchroniser flop $sync_flop" }
    set mux_net ""
    set nets [list [[$flop findITerm Q] getNet]]
    while {[llength $nets] && $mux_net eq ""} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match *mux2* $master]} { set mux_net [[[$iterm getInst] getFirstOutput] getNet] }
                if {[string match *_buf_* $master]} { lappend next [[[$iterm getInst] getFirstOutput] getNet] }
            }
        }
        set nets $next
    }
    if {$mux_net eq ""} { error "reset tree: no test mux behind $sync_flop" }
    return $mux_net
}

# Recovery (max) and removal (min) slack of the paths from one flop
proc report_reset_slacks {name flop corners} {
    set clock_pin [get_pins -of_objects [get_cells $flop] -filter "direction == input && is_clock"]
    foreach corner $corners {
        foreach side {max min} check {recovery removal} {
            set paths [find_timing_paths -path_delay $side -scenes $corner -from $clock_pin \
                           -path_group asynchronous -group_path_count 1]
            if {![llength $paths]} {
                puts "$name $corner $check: no path"
                continue
            }
            set path [lindex $paths 0]
            puts [format "%s %s %s wns %.3f ns at %s" $name $corner $check \
                      [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
        }
    }
}

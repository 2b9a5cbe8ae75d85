# ----------------------------------------------------------------------------
# place.tcl : placement, scan stitching and design repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan_stitch.tcl
load_stage pdn

set place_density 0.60

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis drives every constant pin from one tie cell of each value. The
# placer's repair buffers such a net into long chains, which the timer takes
# for constants and never checks, so every pin gets a tie cell of its own
# before placement, and a tie joins the fence of its load.
proc tie_loads {inst port} {
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} { return {} }
    lmap iterm [$net getITerms] { expr {[$iterm getInst] eq $inst ? [continue] : $iterm} }
}

proc tie_nets {} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $::tie_cells $master]} continue
        set net [[$inst findITerm [dict get $::tie_cells $master]] getNet]
        if {$net ne "NULL"} { lappend nets [$net getName] }
    }
    return $nets
}

# A buffer or inverter behind a tie cell, such as synthesis puts before a
# constant output port, gives way to a tie cell of the value it passes on.
proc tie_value {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[dict exists $::tie_cells $master]} { return [lsearch [dict keys $::tie_cells] $master] }
    }
    return ""
}

set folded 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {_(buf|inv|dlygate\w*)_\d+$} [[$inst getMaster] getName] -> kind]} continue
        set value [tie_value [[$inst getFirstInput] getNet]]
        set net [[$inst getFirstOutput] getNet]
        if {$value eq "" || $net eq "NULL"} continue
        if {$kind eq "inv"} { set value [expr {1 - $value}] }
        set name [$inst getName]
        odb::dbInst_destroy $inst
        set master [lindex [dict keys $tie_cells] $value]
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
        [$tie findITerm [dict get $tie_cells $master]] connect $net
        incr folded
        set again 1
    }
}
puts "place: buffers and inverters behind tie cells: $folded"

dict for {master port} $tie_cells {
    repair_tie_fanout $master/$port
}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $tie_cells $master] || [$inst getRegion] ne "NULL"} continue
    set load [lindex [tie_loads $inst [dict get $tie_cells $master]] 0]
    if {$load ne "" && [[$load getInst] getRegion] ne "NULL"} { [[$load getInst] getRegion] addInst $inst }
}

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $build/scan_chains.txt

# ----------------------------------------------------------------------------
# Shared tie cells
# ----------------------------------------------------------------------------

# One tie cell then serves the loads of a square of tie_bin, up to
# tie_fanout of them, which saves most of the 19,000 cells' area. The tie
# nets are kept out of every later repair.
proc merge_ties {master port fanout bin} {
    set block [ord::get_db_block]
    set step [expr {round($bin * [$block getDbUnitsPerMicron])}]
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set loads [tie_loads $inst $port]
        if {[llength $loads] != 1} continue
        lassign [[[lindex $loads 0] getInst] getLocation] x y
        set region [$inst getRegion]
        set key [list [expr {$region eq "NULL" ? "" : [$region getName]}] [expr {$x / $step}] [expr {$y / $step}]]
        dict lappend bins $key [list $x $y [$inst getName] $inst]
    }
    set removed 0
    dict for {key members} $bins {
        set keep NULL
        set count 0
        foreach member [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $members]]] {
            set tie [lindex $member 3]
            if {$keep eq "NULL" || $count == $fanout} {
                set keep [[$tie findITerm $port] getNet]
                set count 1
                continue
            }
            set net [[$tie findITerm $port] getNet]
            set load [lindex [tie_loads $tie $port] 0]
            $load disconnect
            $load connect $keep
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr count
            incr removed
        }
    }
    return $removed
}

dict for {master port} $tie_cells {
    puts "place: $master cells merged: [merge_ties $master $port $tie_fanout $tie_bin]"
}
set_dont_touch [tie_nets]
puts "place: tie cells: [llength [tie_nets]]"

global_placement -density $place_density -timing_driven -routability_driven -incremental

# ----------------------------------------------------------------------------
# Pixel reset tree
# ----------------------------------------------------------------------------

source flow/reset_tree.tcl
set reset_nets [build_reset_tree [reset_tree_net $pix_reset_sync] pix_reset_tree \
                    $tree_fanout_limit $reset_leaf_cell $reset_upper_cell]

# The trunk from the test mux to the root crosses the die, so repair may
# buffer it; the tree below is kept.
set_dont_touch [lrange $reset_nets 1 end]

# ----------------------------------------------------------------------------
# Port buffers and design repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# Port buffers of the pass-through bus join their register's fence, or they
# crowd its edge and the bus turns sideways to reach them.
foreach region [[ord::get_db_block] getRegions] {
    set members [$region getRegionInsts]
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set buffer [$other getInst]
                if {[$buffer getRegion] ne "NULL" || ![string match *_buf_* [[$buffer getMaster] getName]]} continue
                set port_side [expr {[$buffer getFirstInput] ne "NULL" && [[$buffer getFirstInput] getNet] ne "NULL"
                    && [llength [[[$buffer getFirstInput] getNet] getBTerms]]}]
                set port_side [expr {$port_side || ([$buffer getFirstOutput] ne "NULL"
                    && [llength [[[$buffer getFirstOutput] getNet] getBTerms]])}]
                if {$port_side} { $region addInst $buffer }
            }
        }
    }
}

detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_stage place
save_stage place

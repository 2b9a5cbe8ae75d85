# ----------------------------------------------------------------------------
# cts.tcl : clock trees and timing repair at both corners
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage place {slow fast}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# Liberty's fanout limit of 8 binds clock nets as well, so leaf clusters are
# held to 8 sinks. A fixed distance between buffers is left out because it
# drew the pixel tree out to 61 levels and 6.6 ns of latency.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# The builder can leave a clock of a few registers with no tree, which
# sign-off fails, so each such net gets one buffer of its own.
proc is_clock_sink {iterm} {
    expr {[[$iterm getMTerm] getName] in {CLK A_CLK B_CLK}}
}

set mended 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && [$net getSigType] ne "SIGNAL"} continue
    set sinks 0
    set repeaters 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[[$iterm getInst] getMaster] getName]
        } elseif {[is_clock_sink $iterm]} {
            incr sinks
        }
    }
    if {$sinks == 0 || $sinks > $small_tree_sinks} continue
    if {$driver ne "" && ![string match *gcp* $driver]} continue
    if {$driver eq "" && ![llength [$net getBTerms]]} continue
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name small_tree
    incr mended
}
puts "small clock trees buffered: $mended"

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# Port delays count from the mean register arrival, which only the built
# tree gives, so the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_corners cts_tree {slow fast}
source flow/reset_tree.tcl
report_reset_slacks cts_tree_reset $pix_reset_sync {slow fast}

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Buffer trees of the slow nets
# ----------------------------------------------------------------------------

# Every net of the scan enable's, test mode's and resets' trees must keep to
# the fanout limit.
proc tree_faults {net limit} {
    set faults {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] > $limit} { lappend faults "[$net getName] drives [llength $loads]" }
        foreach iterm $loads {
            set inst [$iterm getInst]
            if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} continue
            set out [$inst getFirstOutput]
            if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
        }
    }
    return $faults
}

foreach port $tree_roots {
    set faults [tree_faults [[$block findBTerm $port] getNet] $tree_fanout_limit]
    if {[llength $faults]} { error "$port tree breaks the fanout limit: [lrange $faults 0 4]" }
    puts "$port tree within a fanout of $tree_fanout_limit"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency > $build/reports/cts_latency.rpt
report_clock_skew > $build/reports/cts_skew.rpt
report_corners cts {slow fast}
report_reset_slacks cts_reset $pix_reset_sync {slow fast}
report_stage cts
save_stage cts

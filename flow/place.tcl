# ----------------------------------------------------------------------------
# place.tcl : placement, scan stitching and design repair
# ----------------------------------------------------------------------------

source flow/setup.tcl
source flow/scan_stitch.tcl
load_stage pdn

set place_density 0.60

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains $build/scan_chains.txt
global_placement -density $place_density -timing_driven -routability_driven -incremental

# ----------------------------------------------------------------------------
# Port buffers and design repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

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

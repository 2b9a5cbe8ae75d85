# ----------------------------------------------------------------------------
# scan.tcl : swap flip-flops for their scan twins
# ----------------------------------------------------------------------------

source flow/setup.tcl
load_stage floorplan

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The twins have two more pins, so each flop is made anew under its own name,
# in its own fence, on its old nets. This runs ahead of the power grid, since
# swaps on a gridded block crash.
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_swap $name]} continue
    set twin [$db findMaster [dict get $scan_swap $name]]
    if {$twin eq "NULL"} { error "scan twin [dict get $scan_swap $name] not found" }

    set inst_name [$inst getName]
    set region    [$inst getRegion]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_en_net
    if {$region ne "NULL"} { $region addInst $scan_flop }
    dict incr swapped $name
}

dict for {name count} $swapped {
    puts [format "scan swap %-16s -> %-16s %6d" $name [dict get $scan_swap $name] $count]
}

# Flops that the swap table does not know
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL" && ![string match sg13g2_sdf* $name] && ![string match *gcp* $name]
        && ![[$inst getMaster] isBlock]} {
        error "register [$inst getName] of $name has no scan twin"
    }
}

save_stage scan

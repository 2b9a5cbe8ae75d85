# ----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by placement
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL"}
}

# Scan flops reached from a clock port through buffers, inverters and clock
# gates, as a dict of instance name to clock.
proc scan_flop_clocks {block clocks} {
    set domain [dict create]
    foreach clock $clocks {
        set frontier [list [[$block findBTerm $clock] getNet]]
        set seen [dict create]
        while {[llength $frontier]} {
            set net [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin    [[$iterm getMTerm] getName]
                if {[is_scan_flop $inst]} {
                    if {$pin ne "CLK"} continue
                    if {[dict exists $domain [$inst getName]] && [dict get $domain [$inst getName]] ne $clock} {
                        error "scan flop [$inst getName] is reached by two clocks"
                    }
                    dict set domain [$inst getName] $clock
                } elseif {[regexp {_(buf|inv|slgcp|lgcp|mux2)_} $master]} {
                    if {[string match *gcp* $master] && $pin ne "CLK"} continue
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal]} { lappend frontier [$out getNet] }
                    }
                }
            }
        }
    }
    return $domain
}

# ----------------------------------------------------------------------------
# Synchroniser stages
# ----------------------------------------------------------------------------

# The register behind a net, through the buffers that placement may have added
proc register_driving {net} {
    while {$net ne "NULL"} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "NULL" }
        if {[is_scan_flop $driver]} { return $driver }
        if {![string match *_buf_* [[$driver getMaster] getName]]} { return "NULL" }
        set net [[$driver getFirstInput] getNet]
    }
    return "NULL"
}

# Synchroniser flops are chained as units, each stage right before the next,
# so a first stage never ends a chain and its output reaches only its own
# second stage.
proc stitch_units {block flops pattern} {
    set groups [dict create]
    set units {}
    foreach inst $flops {
        if {[string match $pattern [$inst getName]] && [regexp {^(.*)\.[^.]+$} [$inst getName] -> prefix]} {
            dict lappend groups $prefix $inst
        } else {
            lappend units [list $inst]
        }
    }
    dict for {prefix members} $groups {
        set next [dict create]
        set followers {}
        foreach inst $members {
            set source [register_driving [[$inst findITerm D] getNet]]
            if {$source ne "NULL" && $source in $members} {
                dict set next [$source getName] $inst
                lappend followers $inst
            }
        }
        foreach inst $members {
            if {$inst in $followers} continue
            set unit [list $inst]
            while {[dict exists $next [[lindex $unit end] getName]]} {
                lappend unit [dict get $next [[lindex $unit end] getName]]
            }
            lappend units $unit
        }
    }
    return $units
}

# ----------------------------------------------------------------------------
# Ordering
# ----------------------------------------------------------------------------

proc unit_location {unit} {
    lassign [[lindex $unit 0] getLocation] x y
    list $x $y
}

# Units cut into equal vertical stripes, one for each chain, and walked in a
# serpentine from the south edge, where the scan ports are.
proc order_chains {units chain_count band} {
    set total 0
    set sorted {}
    foreach unit $units {
        incr total [llength $unit]
        lappend sorted [list {*}[unit_location $unit] $unit]
    }
    set sorted [lsort -integer -index 0 $sorted]
    set chains {}
    set taken 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set goal [expr {round(double($total) * ($chain + 1) / $chain_count)}]
        set stripe {}
        while {$taken < $goal && [llength $sorted]} {
            set item [lindex $sorted 0]
            set sorted [lrange $sorted 1 end]
            lappend stripe $item
            incr taken [llength [lindex $item 2]]
        }
        set rows [dict create]
        foreach item $stripe { dict lappend rows [expr {[lindex $item 1] / $band}] $item }
        set order {}
        set forward 1
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 0 [dict get $rows $row]]
            if {!$forward} { set items [lreverse $items] }
            foreach item $items { lappend order {*}[lindex $item 2] }
            set forward [expr {!$forward}]
        }
        lappend chains $order
    }
    return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "port $name not found" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc q_net {block inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# The RTL ties each scan output low; the tie and its buffers go, and the port
# moves to the last flop of its chain.
proc free_output_port {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads > 0 || $driver eq "NULL"} break
        set next "NULL"
        set input [$driver getFirstInput]
        if {$input ne "NULL"} { set next [$input getNet] }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch_scan_chains {chain_file} {
    global scan_chains sync_pattern row_height
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set domain [scan_flop_clocks $block [dict keys $scan_chains]]

    set flops [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        if {![dict exists $domain [$inst getName]]} { error "scan flop [$inst getName] has no known clock" }
        dict lappend flops [dict get $domain [$inst getName]] $inst
    }

    set records {}
    dict for {clock numbers} $scan_chains {
        if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
        set units  [stitch_units $block [dict get $flops $clock] $sync_pattern]
        set chains [order_chains $units [llength $numbers] [expr {round(40 * $row_height * $dbu)}]]
        foreach number $numbers order $chains {
            set net [port_net $block "scan_in\[$number\]"]
            foreach inst $order {
                [$inst findITerm SCD] connect $net
                set net [q_net $block $inst]
            }
            set out "scan_out\[$number\]"
            free_output_port $block $out
            [$block findBTerm $out] connect $net
            lappend records [list $number $clock $order]
            puts [format "scan chain %d on %s: %d flops" $number $clock [llength $order]]
        }
    }

    set file [open $chain_file w]
    puts $file "# Generated by flow/scan_stitch.tcl: scan chains in shift order, from scan_in to scan_out."
    puts $file "# chain <n> <clock> <length>, then one flop a line, named as in the netlist written with the DEF"
    foreach record [lsort -integer -index 0 $records] {
        lassign $record number clock order
        puts $file "chain $number $clock [llength $order]"
        foreach inst $order { puts $file [string map {\\ ""} [$inst getName]] }
    }
    close $file
}

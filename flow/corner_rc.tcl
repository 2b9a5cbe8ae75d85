# ----------------------------------------------------------------------------
# corner_rc.tcl : corner parasitics from the nominal extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal only. Sign-off times the slow corner
# with every capacitance, ground and coupling, times 1.12 and the fast corner
# times 0.88, with resistance as extracted.
set corner_rc_factors {slow 1.12 fast 0.88}

# Writes the last extraction to NOMINAL and each corner's copy to
# PREFIX_CORNER.spef, scaling the corners side by side; returns {corner file}.
proc write_corner_spefs {nominal prefix {corners {slow fast}}} {
    file mkdir [file dirname $nominal] [file dirname $prefix]
    write_spef $nominal

    set pipes {}
    foreach corner $corners {
        set factor [dict get $::corner_rc_factors $corner]
        set note "$corner corner: capacitance of the nominal extraction times $factor, resistance as extracted"
        set command [list python3 scripts/scale_spef.py $nominal $factor ${prefix}_$corner.spef --note $note]
        dict set pipes $corner [open "|$command 2>@1" r]
    }

    set files {}
    set failed {}
    dict for {corner pipe} $pipes {
        set text [read $pipe]
        if {[catch {close $pipe} message]} { lappend failed "$corner: $message" }
        puts -nonewline $text
        dict set files $corner ${prefix}_$corner.spef
    }
    if {[llength $failed]} { error "corner_rc: [join $failed {; }]" }
    return $files
}

# After extract_parasitics, in a session that defines the corners, each corner
# times its own scaled copy of the extraction.
proc read_corner_parasitics {prefix {corners {slow fast}}} {
    dict for {corner file} [write_corner_spefs ${prefix}_nominal.spef $prefix $corners] {
        read_spef -corner $corner $file
    }
}

# ==========================================================================
# layer_rc.tcl : wire parasitics of each corner for the estimates
# ==========================================================================

# Sign-off extracts the routes once and times the slow corner with their
# capacitance scaled by 1.12 and the fast corner by 0.88 (the C_UNIT of
# its SPEF files, run p12). The platform's values are nominal, so every
# repair saw the slow corner's wires 12% light: on p12's routes the worst
# path read +0.044 ns with the nominal extraction and -0.321 ns with the
# scaled one (runs/p13_corner_rc.rst). The platform's file is read here
# and each capacitance scaled for its corner.
set ::rc_scale {slow 1.12 fast 0.88}

set file  [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $file] \n]
close $file

foreach {corner factor} $::rc_scale {
    if {$corner ni [get_scenes]} continue
    foreach line $lines {
        if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command options]} continue
        set scaled {}
        set previous {}
        foreach word $options {
            if {$previous eq "-capacitance"} {
                set word [expr {$word * $factor}]
            }
            lappend scaled $word
            set previous $word
        }
        $command -corner $corner {*}$scaled
    }
}

# ==========================================================================
# Extracted parasitics
# ==========================================================================

# A copy of an extracted SPEF for each corner: the capacitance unit in its
# header carries the corner's scale, and the values stay as extracted
proc spef_corner_files {spef} {
    set files {}
    foreach {corner factor} $::rc_scale {
        lappend files $corner [file rootname $spef]_$corner.spef
    }
    return $files
}

proc spef_corners {spef} {
    foreach {corner file} [spef_corner_files $spef] {
        set factor [dict get $::rc_scale $corner]
        exec sed -e "0,/^\\*C_UNIT /s/^\\*C_UNIT .*/*C_UNIT $factor PF/" $spef > $file
    }
}

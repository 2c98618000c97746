# ==========================================================================
# macros.tcl : SRAM macro lookup by master and index
# ==========================================================================

set ::delay_line_master RM_IHPSG13_2P_256x16_c2_bm_bist
set ::trajectory_master RM_IHPSG13_1P_512x64_c2_bm_bist

# Instances of one master, by the first number in their path (the lane of
# a delay line, the band of a trajectory memory)
proc macros_of {master count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {(\d+)} [$inst getName] -> index]} {
            error "macro [$inst getName] has no index in its path"
        }
        lappend found [list $index $inst]
    }
    set found [lsort -integer -index 0 $found]
    if {[llength $found] != $count || [lindex $found end 0] != $count - 1} {
        error "expected $count instances of $master indexed 0 to [expr {$count - 1}], found [llength $found]"
    }
    return [lmap entry $found {lindex $entry 1}]
}

# Bounding box of an instance in um
proc box_of {inst} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set box   [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
}

# Stretches of the edges that the pin groups face, {low high} in um
proc pin_gaps {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]

    lassign [macros_of $::delay_line_master 8] d0 d1 d2 d3 d4 d5 d6 d7
    lassign [macros_of $::trajectory_master 4] t0 t1 t2 t3

    dict set gaps west_gap_south [list [lindex [box_of $t0] 3] [lindex [box_of $d0] 1]]
    dict set gaps channel_0      [list [lindex [box_of $d0] 3] [lindex [box_of $d1] 1]]
    dict set gaps channel_1      [list [lindex [box_of $d4] 3] [lindex [box_of $d5] 1]]
    dict set gaps test_gap       [list [lindex [box_of $t0] 2] [lindex [box_of $t1] 0]]
    dict set gaps apb_edge       [list [lindex [box_of $t1] 2] [expr {[$core xMax] / double($units)}]]
    dict set gaps beam_edge      [list [expr {[$core yMin] / double($units)}] [lindex $::env(KEEPOUT_AREA) 1]]
    return $gaps
}

# Pin names of a group, with ranges name[a:b] written out
proc expand_pins {names} {
    set pins {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend pins "$bus\[$bit\]"
            }
        } else {
            lappend pins $name
        }
    }
    return $pins
}

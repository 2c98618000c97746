# ==========================================================================
# eco_placement.tcl : SRAM edge diodes and legalization bounds in the ECO
# ==========================================================================

# The SRAM edge diodes of pre_global_route.tcl are legalized before the
# global route, and where the strip in front of an SRAM is full they land
# far from their pin. On the flight's routes (run f2) 227 of 2,960 sat
# over 50 um from the nearest pin of their net, up to 315 um, and the
# longest carried a 0.61 pF route into a deskew SRAM data pin (-3.1 ns).
# With the fill out, each such diode is set in front of its pin again, as
# pre_global_route.tcl places it, and the legalization below finds it the
# nearest free site. A diode keeps the new site only if that is nearer
# its pin.
set sram_diode_reach 50.0

proc sram_diode_target {diode} {
    set block [ord::get_db_block]
    set height [[$diode getMaster] getHeight]
    set net [[$diode findITerm A] getNet]
    lassign [[$diode findITerm A] getAvgXY] ok x0 y0
    set best {}
    set best_distance 1e18
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $diode || [string match sram_antenna_* [$inst getName]]} continue
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set target_y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $height : [$box yMax]}]
            set target [list $x $target_y]
        } else {
            set target [$inst getLocation]
        }
        set distance [expr {abs($x - $x0) + abs($y - $y0)}]
        if {$distance < $best_distance} {
            set best $target
            set best_distance $distance
        }
    }
    return [list $best $best_distance]
}

# {name {x y distance}} of each diode set back in front of its pin
proc return_sram_diodes {reach} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved {}
    foreach inst [$block getInsts] {
        if {![string match sram_antenna_* [$inst getName]]} continue
        lassign [sram_diode_target $inst] target distance
        if {$target eq {} || $distance <= $reach * $units} continue
        dict set moved [$inst getName] [list {*}[$inst getLocation] $distance]
        $inst setLocation {*}$target
        $inst setPlacementStatus PLACED
    }
    puts "eco: [dict size $moved] SRAM edge diodes over $reach um from their pin set in front of it"
    return $moved
}

# A resized cell that the legalization could place only far from its old
# site lengthens every route on it: on the flight's routes (run f2) an
# inverter sized up on a full channel of the delay-line column moved
# 176 um and took the worst path from -1.9 ns to -4.5 ns. Such a cell goes
# back to its old master and site, which the locked cells around it have
# kept free, and the new cells are legalized around it. A diode that found
# no site near its pin goes back to where it was.
set eco_move_limit 10.0

# The legalization may have flipped the cell into another row, so it takes
# the orientation of its old row back, or its supply pins face the wrong
# rails (PSM-0069 on the base's first run of this stage)
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return [$row getOrient]
        }
    }
    error "eco: no row at y = $y"
}

proc bound_moves {before diodes limit} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reverted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master x y
        lassign [$inst getLocation] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) <= $limit * $units} continue
        if {[dict exists $diodes $name]} {
            lassign [sram_diode_target $inst] target distance
            if {$distance < [lindex [dict get $diodes $name] 2]} continue
        } elseif {$master eq [[$inst getMaster] getName]} {
            continue
        }
        puts [format "eco: %s (%s) kept at its site, %.1f um away" $name [[$inst getMaster] getName] \
            [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($units)}]]
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient [row_orient $y]
        $inst setLocation $x $y
        lappend reverted $inst
    }
    return $reverted
}

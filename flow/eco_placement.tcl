# ==========================================================================
# eco_placement.tcl : legalization bounds in the ECO
# ==========================================================================

# A resized cell that the legalization could place only far from its old
# site lengthens every route on it: on the flight's routes (run f2) an
# inverter sized up on a full channel of the delay-line column moved
# 176 um and took the worst path from -1.9 ns to -4.5 ns. Such a cell goes
# back to its old master and site, which the locked cells around it have
# kept free, and the cells that moved are legalized again around it.
set eco_move_limit 10.0

# The legalization may have flipped the cell into another row, so it takes
# the orientation of its old row back, or its supply pins face the wrong
# rails (PSM-0069, runs/e13_bounded_moves.rst)
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[lindex [$row getOrigin] 1] == $y} {
            return [$row getOrient]
        }
    }
    error "eco: no row at y = $y"
}

proc bound_moves {before limit} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reverted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        lassign [dict get $before $name] master x y
        if {$master eq [[$inst getMaster] getName]} continue
        lassign [$inst getLocation] new_x new_y
        if {abs($new_x - $x) + abs($new_y - $y) <= $limit * $units} continue
        puts [format "eco: %s (%s) kept at its site, %.1f um away" $name [[$inst getMaster] getName] \
            [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($units)}]]
        $inst swapMaster [[ord::get_db] findMaster $master]
        $inst setOrient [row_orient $y]
        $inst setLocation $x $y
        lappend reverted $inst
    }
    return $reverted
}

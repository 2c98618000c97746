# ==========================================================================
# clock_room.tcl : room for the clock trunk's cells
# ==========================================================================

# Sourced by clock_trunk.tcl; trunk_balance.tcl uses it again for its
# delay buffers. A trunk cell goes where its loads' centre is, and in the
# mouths of the delay-line channels that is where the channel-bus
# registers, their hold buffers and the SRAM pins' diodes already fill
# the rows: at the tree stage of run c3 the mouth of channel 0 held 0.96
# of its row area in cells (c1: 0.93), legalization pushed cells from
# there to free rows beyond D0, up to 248 um away, and the base's route
# stage failed on those nets (runs/t5_channel_room.rst). Here the core is
# cut into bins of TRUNK_ROOM_BIN um, and a trunk cell whose bin would
# hold more than TRUNK_ROOM_DENSITY of its row area in cells goes to the
# nearest bin within TRUNK_ROOM_RADIUS um that still has room and is not
# behind a macro, and so does one that would overlap the keep-out boxes
# of clock_trunk.tcl (a balance buffer stands where insert_buffer put
# it). Where none has, it stays.

foreach name {TRUNK_ROOM_BIN TRUNK_ROOM_DENSITY TRUNK_ROOM_RADIUS} {
    if {![info exists ::env($name)]} {
        error "clock_room.tcl: $name is not set"
    }
}

set ::room_block   [ord::get_db_block]
set ::room_dbu     [$::room_block getDbUnitsPerMicron]
set ::room_bin     [expr {int($::env(TRUNK_ROOM_BIN) * $::room_dbu)}]
set ::room_density $::env(TRUNK_ROOM_DENSITY)
set ::room_rings   [expr {int(ceil($::env(TRUNK_ROOM_RADIUS) / double($::env(TRUNK_ROOM_BIN))))}]
set ::room_moved   0
set ::room_stayed  0
set ::room_distance 0.0

# The macros, which a move may not cross
set ::room_macros {}
foreach inst [$::room_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::room_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc room_is_filler {master} {
    set name [$master getName]
    return [expr {[string match *fill* $name] || [string match *FILL* $name] || [string match *decap* $name]}]
}

# Row area and cell area in each bin, from the placement as it stands
proc room_grid {} {
    array unset ::room_cap
    array unset ::room_used
    foreach row [$::room_block getRows] {
        set box [$row getBBox]
        set height [expr {[$box yMax] - [$box yMin]}]
        set by [expr {(([$box yMin] + [$box yMax]) / 2) / $::room_bin}]
        for {set bx [expr {[$box xMin] / $::room_bin}]} {$bx * $::room_bin < [$box xMax]} {incr bx} {
            set x0 [expr {max([$box xMin], $bx * $::room_bin)}]
            set x1 [expr {min([$box xMax], ($bx + 1) * $::room_bin)}]
            if {$x1 <= $x0} continue
            set key $bx,$by
            if {![info exists ::room_cap($key)]} {
                set ::room_cap($key) 0.0
                set ::room_used($key) 0.0
            }
            set ::room_cap($key) [expr {$::room_cap($key) + double($x1 - $x0) * $height}]
        }
    }
    foreach inst [$::room_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [room_is_filler $master]} continue
        room_take $inst 1
    }
}

proc room_key {x y} {
    return [expr {$x / $::room_bin}],[expr {$y / $::room_bin}]
}

# Adds (sign 1) or removes (sign -1) a placed cell's area in its bin
proc room_take {inst sign} {
    set box [$inst getBBox]
    set key [room_key [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {![info exists ::room_used($key)]} {
        set ::room_cap($key) 0.0
        set ::room_used($key) 0.0
    }
    set area [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    set ::room_used($key) [expr {$::room_used($key) + $sign * $area}]
}

proc room_fits {key area} {
    if {![info exists ::room_cap($key)] || $::room_cap($key) < 0.5 * $::room_bin * $::room_bin} {
        return 0
    }
    return [expr {($::room_used($key) + $area) <= $::room_density * $::room_cap($key)}]
}

# True where the box spanned by two points overlaps a macro
proc room_behind_macro {x0 y0 x1 y1} {
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach box $::room_macros {
        lassign $box mx0 my0 mx1 my1
        if {$lx < $mx1 && $hx > $mx0 && $ly < $my1 && $hy > $my0} {
            return 1
        }
    }
    return 0
}

# True where a cell's box overlaps clock_trunk.tcl's keep-out boxes (the
# macros with their margin, and the placement blockages)
proc room_kept_out {x0 y0 x1 y1} {
    foreach box $::trunk_keepout {
        lassign $box kx0 ky0 kx1 ky1
        if {$x0 < $kx1 && $x1 > $kx0 && $y0 < $ky1 && $y1 > $ky0} {
            return 1
        }
    }
    return 0
}

# Places a new trunk cell at (x, y), its lower left corner in database
# units, or in the nearest bin with room
proc room_place {inst x y} {
    set master [$inst getMaster]
    set w [$master getWidth]
    set h [$master getHeight]
    set area [expr {double($w) * $h}]
    set key [room_key [expr {$x + $w / 2}] [expr {$y + $h / 2}]]
    if {[room_fits $key $area] && ![room_kept_out $x $y [expr {$x + $w}] [expr {$y + $h}]]} {
        $inst setLocation $x $y
        room_take $inst 1
        return
    }
    lassign [split $key ,] kx ky
    set best {}
    set best_distance 1e18
    for {set dx -$::room_rings} {$dx <= $::room_rings} {incr dx} {
        for {set dy -$::room_rings} {$dy <= $::room_rings} {incr dy} {
            set candidate [expr {$kx + $dx}],[expr {$ky + $dy}]
            if {![room_fits $candidate $area]} continue
            # The point of the candidate bin nearest (x, y), the cell inside it
            set bx0 [expr {($kx + $dx) * $::room_bin}]
            set by0 [expr {($ky + $dy) * $::room_bin}]
            set nx [expr {min(max($x, $bx0), $bx0 + $::room_bin - $w)}]
            set ny [expr {min(max($y, $by0), $by0 + $::room_bin - $h)}]
            set distance [expr {abs($nx - $x) + abs($ny - $y)}]
            if {$distance > $::room_rings * $::room_bin || $distance >= $best_distance} continue
            if {[room_behind_macro $x $y [expr {$nx + $w}] [expr {$ny + $h}]]} continue
            if {[room_kept_out $nx $ny [expr {$nx + $w}] [expr {$ny + $h}]]} continue
            set best [list $nx $ny]
            set best_distance $distance
        }
    }
    if {$best eq {}} {
        $inst setLocation $x $y
        room_take $inst 1
        incr ::room_stayed
        return
    }
    lassign $best nx ny
    $inst setLocation [expr {int($nx)}] [expr {int($ny)}]
    room_take $inst 1
    incr ::room_moved
    set ::room_distance [expr {$::room_distance + $best_distance / double($::room_dbu)}]
}

proc room_report {what} {
    set mean [expr {$::room_moved > 0 ? $::room_distance / $::room_moved : 0.0}]
    puts [format "Clock room, %s: %d cells moved to a bin with room (mean %.1f um), %d without room nearby" \
        $what $::room_moved $mean $::room_stayed]
    set ::room_moved 0
    set ::room_stayed 0
    set ::room_distance 0.0
}

room_grid

# ==========================================================================
# pre_global_route.tcl : layer capacity and SRAM edge antennas
# ==========================================================================

# Layer capacity
# The lanes' logic below the delay-line array reaches channel 0 only past
# the columns' east ends and through the gap between them, and Metal5 is
# the only layer across the SRAMs. With 0.65, 0.5 and 0.15 on Metal2 to
# Metal5, 1,010 overflows stayed there, and 84 with 0.4, 0.3 and 0.15, so
# Metal3 to Metal5 keep less in reserve here.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# The tree builder gives its trunk nets double width and spacing. Global
# routing could not fit them past the delay-line columns (usage 200 where
# the capacity was 1), so every net is routed on the default rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ==========================================================================
# Gaps between SRAM rows
# ==========================================================================

# The soft blockages of the narrow channels let buffers in. Between two
# stacked delay-line SRAMs the gap is 10.45 um, and the SRAMs' obstructions
# leave its global-routing cells without Metal3 capacity, so a cell placed
# there can only be reached across a full cell row: in run p13, 44 repair
# and clock buffers there left 2 overflows (GRT-0116). Gaps under 15 um
# become hard blockages here, and the legalization at the end of this
# hook moves their cells out.
set gap_limit 15.0
set gaps 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box    [$blockage getBBox]
    set units  [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {([$box yMax] - [$box yMin]) / double($units)}]
    set width  [expr {([$box xMax] - [$box xMin]) / double($units)}]
    if {min($width, $height) < $gap_limit} {
        odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr gaps
    }
}
puts "Gaps under $gap_limit um made hard: $gaps"

# ==========================================================================
# Scan enable
# ==========================================================================

# As after the tree (post_cts.tcl): scan_en is 0 in the functional mode,
# and the flow leaves it free only so that hold repair covers the shift
# paths. Its setup at the functional period is void and is set false for
# the repair on the global routes; sign-off times its paths to the 14,365
# scan-enable pins at the shift period in the shift mode
# (constraints/megrim_dbf_shift.sdc). Hold on these paths stays timed.
set_false_path -setup -from [get_ports scan_en]

# The flow's slew target holds for the repair on the global routes too
source $::env(PROJECT_DIR)/flow/repair_targets.tcl

# ==========================================================================
# SRAM edge antennas
# ==========================================================================

# The SRAM abstracts carry no antenna values, so check_antennas cannot see
# a net that crosses a macro edge. Every SRAM input gets a diode beside its
# pin, and every gate that an SRAM drives gets one beside it.
#
# A diode serves only beside its pin, and the pin's own row edge lies in
# the SRAM's halo, which has no row. Left to legalization, a diode goes to
# the nearest free site counted in rows and sites alike, so where the
# mouths of the delay-line channels are full it is moved straight across
# the SRAM: on the base's tree stage of run c3, 49 diodes of D0's north
# pins went 147 um down to the strip under D0, and the global router
# stopped on such a net (GRT-0183, heap underflow) or ran on for hours in
# its maze router after the repair (runs/t4_clock_trunk.rst, section 5;
# runs/t5_channel_room.rst). Each diode is therefore put here on the free
# site nearest its pin, on rows of the pin's own side of every macro,
# within ANTENNA_SITE_ROWS rows and ANTENNA_SITE_REACH um of it; only a
# diode that finds none is left to legalization, and the hook reports
# how many did.
set block [ord::get_db_block]
set ::antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_count  0
set ::antenna_width  [$::antenna_master getWidth]
set ::antenna_rows   $::env(ANTENNA_SITE_ROWS)
set ::antenna_reach  [expr {int($::env(ANTENNA_SITE_REACH) * [$block getDbUnitsPerMicron])}]
set ::antenna_unsited 0

# Rows by their lower edge: occupied spans, sorted by their left end, with
# everything outside the row pieces and under hard blockages occupied
proc site_table {} {
    set block [ord::get_db_block]
    array unset ::site_used
    array unset ::site_row
    array unset ::site_pieces
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set ::site_height [expr {[$box yMax] - [$box yMin]}]
        lappend ::site_pieces($y) [list [$box xMin] [$box xMax]]
        if {![info exists ::site_row($y)]} {
            lassign [$row getOrigin] origin_x origin_y
            set ::site_row($y) [list $origin_x [[$row getSite] getWidth] [$row getOrient]]
        }
    }
    foreach y [array names ::site_pieces] {
        set spans {}
        set edge -1000000000
        foreach piece [lsort -integer -index 0 $::site_pieces($y)] {
            lassign $piece x0 x1
            if {$x0 > $edge} {
                lappend spans [list $edge $x0]
            }
            set edge $x1
        }
        lappend spans [list $edge 1000000000]
        set ::site_used($y) $spans
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y $::site_height} {
            if {[info exists ::site_used($y)]} {
                lappend ::site_used($y) [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        foreach y [array names ::site_used] {
            if {$y + $::site_height <= [$box yMin] || $y >= [$box yMax]} continue
            lappend ::site_used($y) [list [$box xMin] [$box xMax]]
        }
    }
    # Spans merged, so that the free sites lie in the gaps between
    # neighbours
    foreach y [array names ::site_used] {
        set merged {}
        foreach span [lsort -integer -index 0 $::site_used($y)] {
            lassign $span x0 x1
            if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
                lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
            } else {
                lappend merged $span
            }
        }
        set ::site_used($y) $merged
    }
}
site_table

set ::site_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::site_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc site_across_macro {x y0 y1} {
    set lo [expr {min($y0, $y1)}]
    set hi [expr {max($y0, $y1)}]
    foreach box $::site_macros {
        lassign $box mx0 my0 mx1 my1
        if {$x > $mx0 && $x < $mx1 && $lo < $my1 && $hi > $my0} {
            return 1
        }
    }
    return 0
}

# The free site nearest x on row y within the reach, or {} where none.
# Gap i lies between span i and span i + 1.
proc site_free {y x w} {
    lassign $::site_row($y) origin site orient
    set spans $::site_used($y)
    set m [expr {$::site_margin * $site}]
    set k [lsearch -bisect -integer -index 0 $spans $x]
    set right {}
    for {set i $k} {$i < [llength $spans] - 1} {incr i} {
        set g0 [lindex $spans $i 1]
        set g1 [lindex $spans [expr {$i + 1}] 0]
        if {$g0 - $x > $::antenna_reach} break
        set a [expr {max($g0 + $m, $x)}]
        set a [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
        if {$a + $w + $m <= $g1} {
            set right $a
            break
        }
    }
    set left {}
    for {set i $k} {$i >= 0} {incr i -1} {
        set g0 [lindex $spans $i 1]
        set g1 [lindex $spans [expr {$i + 1}] 0]
        if {$x - $g1 > $::antenna_reach} break
        set b [expr {min($g1 - $w - $m, $x)}]
        set b [expr {$origin + (($b - $origin) / $site) * $site}]
        if {$b >= $g0 + $m && $b + $w + $m <= $g1} {
            set left $b
            break
        }
    }
    set best {}
    foreach candidate [list $right $left] {
        if {$candidate eq {} || abs($candidate - $x) > $::antenna_reach} continue
        if {$best eq {} || abs($candidate - $x) < abs($best - $x)} {
            set best $candidate
        }
    }
    return $best
}

# True where the box spanned by two points overlaps a macro
proc site_box_across {x0 y0 x1 y1} {
    set lx [expr {min($x0, $x1)}]
    set hx [expr {max($x0, $x1)}]
    set ly [expr {min($y0, $y1)}]
    set hy [expr {max($y0, $y1)}]
    foreach box $::site_macros {
        lassign $box mx0 my0 mx1 my1
        if {$lx < $mx1 && $hx > $mx0 && $ly < $my1 && $hy > $my0} {
            return 1
        }
    }
    return 0
}

# Puts a cell on the free site nearest (x, y) on rows reached from there
# without crossing a macro; returns 0 where there is none
proc site_cell {inst x y} {
    set w [[$inst getMaster] getWidth]
    set best {}
    set best_cost 1e18
    set reach_y [expr {$::antenna_rows * $::site_height}]
    foreach row_y [array names ::site_used] {
        set dy [expr {abs($row_y - $y)}]
        if {$dy > $reach_y || $dy >= $best_cost} continue
        if {[site_across_macro $x $y $row_y]} continue
        set a [site_free $row_y $x $w]
        if {$a eq {}} continue
        if {[site_box_across $x $y $a $row_y]} continue
        set cost [expr {abs($a - $x) + $dy}]
        if {$cost < $best_cost} {
            set best [list $a $row_y]
            set best_cost $cost
        }
    }
    if {$best eq {}} {
        return 0
    }
    lassign $best a row_y
    $inst setOrient [lindex $::site_row($row_y) 2]
    $inst setLocation $a $row_y
    set spans $::site_used($row_y)
    set i [lsearch -bisect -integer -index 0 $spans $a]
    set ::site_used($row_y) [linsert $spans [expr {$i + 1}] [list $a [expr {$a + $w}]]]
    return 1
}

# ==========================================================================
# Legalization on a cell's own side of the macros
# ==========================================================================

# Legalization counts rows and sites alike, so from a full channel mouth
# it moves a cell straight across the SRAM beside it rather than along the
# channel: after the repair on the global routes of run c3 it moved one
# cell 247.7 um, and the incremental global route that followed ran on in
# its maze router for hours. Every legalization of this stage (this hook's
# and the two of the flow's global_route.tcl after its repairs) is wrapped
# here: a cell that it moved across a macro goes back to the free site
# nearest where it stood, on rows reached from there without crossing a
# macro (within ANTENNA_SITE_ROWS rows and ANTENNA_SITE_REACH um), and the
# cells are legalized again. A cell with no such site keeps the place that
# legalization gave it.
if {[info commands ::flow_detailed_placement] eq ""} {
    rename ::detailed_placement ::flow_detailed_placement
    proc ::detailed_placement {args} {
        set block [ord::get_db_block]
        set before {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
            dict set before $inst [$inst getLocation]
        }
        uplevel 1 [list ::flow_detailed_placement {*}$args]
        set crossed {}
        dict for {inst place} $before {
            lassign $place x y
            lassign [$inst getLocation] nx ny
            if {($nx != $x || $ny != $y) && [site_box_across $x $y $nx $ny]} {
                lappend crossed [list $inst $x $y]
            }
        }
        set back 0
        if {[llength $crossed] > 0} {
            site_table
            foreach record $crossed {
                lassign $record inst x y
                if {[site_cell $inst $x $y]} {
                    incr back
                }
            }
            uplevel 1 [list ::flow_detailed_placement {*}$args]
        }
        puts "Legalization: [llength $crossed] cells moved across a macro, $back of them put back on their own side"
    }
}

# ==========================================================================
# SRAM pin diodes
# ==========================================================================

set ::site_margin 0
proc add_antenna {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::antenna_master sram_antenna_$::antenna_count]
    if {![site_cell $inst $x $y]} {
        $inst setLocation $x $y
        incr ::antenna_unsited
    }
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::antenna_count
    return $inst
}
set ::pin_antennas {}

set height [$::antenna_master getHeight]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $height}]
            } else {
                set y [$box yMax]
            }
            lappend ::pin_antennas [list [add_antenna $net $x $y] $x $y]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_antenna $net $x $y
            }
        }
    }
}
puts "SRAM edge antennas: $::antenna_count, left to legalization for want of a site: $::antenna_unsited"

global_connect
detailed_placement

# Legalization still moves a few diodes that stood on an exact gap; those
# it moved across a macro are put again on a site with one free site on
# each side, and the cells legalized once more.
set ::site_margin 1
set again {}
foreach record $::pin_antennas {
    lassign $record inst x y
    lassign [$inst getLocation] now_x now_y
    if {[site_across_macro $x $y $now_y]} {
        lappend again $record
    }
}
if {[llength $again] > 0} {
    site_table
    foreach record $again {
        lassign $record inst x y
        if {![site_cell $inst $x $y]} {
            incr ::antenna_unsited
        }
    }
    detailed_placement
}
puts "SRAM pin antennas sited again after legalization: [llength $again]"
check_placement -verbose

# How far the pin diodes stand from their pins after legalization
set units [$block getDbUnitsPerMicron]
set far 0
set across 0
set farthest 0
foreach record $::pin_antennas {
    lassign $record inst x y
    lassign [$inst getLocation] now_x now_y
    set distance [expr {abs($now_x - $x) + abs($now_y - $y)}]
    if {$distance > $farthest} {set farthest $distance}
    if {$distance > 100 * $units} {incr far}
    if {[site_across_macro $x $y $now_y]} {incr across}
}
puts [format "SRAM pin antennas: %d, %d more than 100 um from their pins, %d across a macro, farthest %.2f um, %d without a site" \
    [llength $::pin_antennas] $far $across [expr {$farthest / double($units)}] $::antenna_unsited]

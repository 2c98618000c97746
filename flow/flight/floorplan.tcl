# ==========================================================================
# floorplan.tcl : base floorplan with the power monitor's regions
# ==========================================================================

# The flight revision keeps the base's outline, keep-out, macros, pins and
# lane fences (flow/floorplan.tcl), then cuts a region for the power
# monitor from the west end of each outer lane fence: channels 0 to 3
# with the monitor's shared logic in the south one, channels 4 to 7 in
# the north one (doc/floorplan.rst, section 10).
source [file join [file dirname [info script]] .. floorplan.tcl]

# Region areas (um2), derived in doc/floorplan.rst, section 10. The south
# region also takes the gap between its lane fence and the delay-line
# array, which no SRAM pin faces.
set monitor_lanes {
    south  lanes_0_1  {0 1 2 3}  100000.0  1
    north  lanes_6_7  {4 5 6 7}   80000.0  0
}

# ==========================================================================
# Monitor cells by channel
# ==========================================================================

# Registers carry their channel in their name. Every other cell of the
# monitor takes the channel of the registers that it connects to, within
# three gates, and is shared when it reaches none or several.
proc monitor_channel_of {inst} {
    if {[regexp {^u_powermon/g_lane\\?\[(\d)\\?\]} [$inst getName] -> channel]} {
        return $channel
    }
    return ""
}

set monitor_cells {}
foreach inst [$block getInsts] {
    if {[string match u_powermon/* [$inst getName]]} {
        lappend monitor_cells $inst
    }
}
if {[llength $monitor_cells] == 0} {
    error "no cells of the power monitor (u_powermon)"
}

proc neighbours {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [string match u_powermon/* [$cell getName]]} {
                lappend found $cell
            }
        }
    }
    return $found
}

set channel_of [dict create]
foreach inst $monitor_cells {
    dict set channel_of [$inst getName] [monitor_channel_of $inst]
}
for {set depth 0} {$depth < 3} {incr depth} {
    set found [dict create]
    foreach inst $monitor_cells {
        if {[dict get $channel_of [$inst getName]] ne ""} continue
        set channels {}
        foreach other [neighbours $inst] {
            set channel [dict get $channel_of [$other getName]]
            if {$channel ni {"" shared}} {
                lappend channels $channel
            }
        }
        set channels [lsort -unique $channels]
        if {[llength $channels] == 1} {
            dict set found [$inst getName] [lindex $channels 0]
        } elseif {[llength $channels] > 1} {
            dict set found [$inst getName] shared
        }
    }
    set channel_of [dict merge $channel_of $found]
}

# ==========================================================================
# Regions
# ==========================================================================

# Each region is cut from its lane fence's west end with the fences'
# 10 um spacing, and the lane fence is made again without it.
proc rect_of_box {box} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($units)}}]
}

foreach {side lane_region channels monitor_area with_gap} $monitor_lanes {
    set region [$block findRegion $lane_region]
    set box    [lindex [$region getBoundaries] 0]
    lassign [rect_of_box $box] x0 y0 x1 y1
    set height [expr {$y1 - $y0}]
    if {$with_gap} {
        set gap_y0 [expr {$y1 + $spacing}]
        set gap_y1 $array_y0
        set height [expr {$height + $gap_y1 - $gap_y0}]
    }
    set cut [expr {$x0 + $monitor_area / $height}]

    set members [[lindex [$region getGroups] 0] getInsts]
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region

    set lanes [odb::dbRegion_create $block $lane_region]
    $lanes setRegionType EXCLUSIVE
    odb::dbBox_create $lanes [dbu [expr {$cut + $spacing}]] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $lanes $lane_region]
    foreach inst $members {
        $group addInst $inst
    }

    set name    monitor_$side
    set monitor [odb::dbRegion_create $block $name]
    $monitor setRegionType EXCLUSIVE
    odb::dbBox_create $monitor [dbu $x0] [dbu $y0] [dbu $cut] [dbu $y1]
    if {$with_gap} {
        odb::dbBox_create $monitor [dbu $x0] [dbu $gap_y0] [dbu $cut] [dbu $gap_y1]
    }
    set group [odb::dbGroup_create $monitor $name]
    set count 0
    foreach inst $monitor_cells {
        set channel [dict get $channel_of [$inst getName]]
        if {$channel in $channels || ($side eq "south" && $channel in {"" shared})} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "Region %s: %d cells in %.0f um2, x from %.2f to %.2f um; %s from x = %.2f um" \
        $name $count $monitor_area $x0 $cut $lane_region [expr {$cut + $spacing}]]
}

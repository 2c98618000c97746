# ==========================================================================
# floorplan.tcl : the flight revision's floorplan, the monitor in the lane fences
# ==========================================================================

# The base's floorplan (keep-out, channel blockages, lane fences, pins),
# then each channel's part of the power monitor joins the fence of its
# lane. Placed by its connections without a fence, the monitor filled the
# channels of the delay-line array, and the flight's first global route
# stopped on 5,041 overflows there (run f1, section 5). A fence of its own
# cannot carry the global placer's blockage charge (run f1, section 3);
# the lane fences can, and held 0.515 to 0.525 in run f1.
#
# Synthesis names only the monitor's registers by channel
# (u_powermon/g_lane[c].*). Its other cells get the channel of their
# neighbours: a cell joins channel c when every named or joined cell that
# it shares a net of at most max_fanout sinks with is of channel c. Shared
# control nets (enable, strobes, reset) have more sinks and carry no
# channel; a cell that touches two channels, such as the read multiplexer
# above its first level, joins none and is placed freely.
source [file join [file dirname [info script]] .. floorplan.tcl]

set block [ord::get_db_block]
set max_fanout 8

proc monitor_nets {inst max_fanout} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $max_fanout + 1} continue
        lappend nets $net
    }
    return $nets
}

set channel_of {}
set monitor {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_powermon/* $name]} continue
    lappend monitor $inst
    if {[regexp {^u_powermon/g_lane\\?\[(\d+)\\?\]} $name -> channel]} {
        dict set channel_of $name $channel
    }
}
if {[dict size $channel_of] == 0} {
    error "no registers of the monitor's channels found (u_powermon/g_lane\[c\])"
}

for {set round 1} {$round <= 40} {incr round} {
    set joined {}
    foreach inst $monitor {
        set name [$inst getName]
        if {[dict exists $channel_of $name]} continue
        set seen {}
        foreach net [monitor_nets $inst $max_fanout] {
            foreach iterm [$net getITerms] {
                set other [[$iterm getInst] getName]
                if {$other ne $name && [dict exists $channel_of $other]} {
                    dict set seen [dict get $channel_of $other] 1
                }
            }
        }
        if {[dict size $seen] == 1} {
            lappend joined $name [lindex [dict keys $seen] 0]
        }
    }
    if {[llength $joined] == 0} break
    foreach {name channel} $joined {
        dict set channel_of $name $channel
    }
}

set area_of {}
set count_of {}
set free_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst $monitor {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set name [$inst getName]
    if {![dict exists $channel_of $name]} {
        set free_area [expr {$free_area + $area}]
        continue
    }
    set channel [dict get $channel_of $name]
    set pair [expr {$channel / 2}]
    set group [$block findGroup "lanes_[expr {2 * $pair}]_[expr {2 * $pair + 1}]"]
    if {$group eq "NULL"} {
        error "no lane fence for the monitor's channel $channel"
    }
    $group addInst $inst
    dict incr count_of $channel
    dict set area_of $channel [expr {([dict exists $area_of $channel] ? [dict get $area_of $channel] : 0.0) + $area}]
}
for {set channel 0} {$channel < 8} {incr channel} {
    if {![dict exists $count_of $channel]} {
        error "the monitor's channel $channel has no cells"
    }
    puts [format "Monitor channel %d: %d cells, %.0f um2 in its lane fence" $channel \
        [dict get $count_of $channel] [dict get $area_of $channel]]
}
puts [format "Monitor: %d cells, %.0f um2 outside the fences, after %d rounds" \
    [expr {[llength $monitor] - [dict size $channel_of]}] $free_area $round]

# ==========================================================================
# Room in the channels of the delay-line array
# ==========================================================================

# The two channels between the delay-line rows face the SRAM pins and
# hold the deskew logic, the capture registers and the input registers.
# Without a limit the global placer also filled them with the adder tree
# and the synthesis bank (21,500 um2 in run f2), and the repairs after it
# (SRAM pin diodes, hold and repair buffers) took them to a cell density
# of 0.95 to 1.0. Legalization then sent sized and new cells up to 176 um
# away (runs/f2_monitor_fences.rst, section 8). A partial blockage holds
# global placement to a share of each channel; the placer's density
# target applies to what the blockage leaves, so a limit of 75% gave
# about 0.41 there in place of 0.55 to 1.0 (run f3, section 3). The
# blockages are removed once global placement is done
# (flow/flight/global_place.tcl), so that repair and clock buffers and
# the ECO's cells find the room left.
set channel_density 75
lassign [macros_of $::delay_line_master 8] m0 m1 m2 m3 m4 m5 m6 m7
set array_x1 [tcl::mathfunc::max {*}[lmap inst [list $m0 $m1 $m2 $m3 $m4 $m5 $m6 $m7] {lindex [box_of $inst] 2}]]
foreach {low high} [list $m0 $m1 $m4 $m5] {
    set y0 [lindex [box_of $low] 3]
    set y1 [lindex [box_of $high] 1]
    if {$y1 - $y0 < 40.0} {
        error "no channel between [$low getName] and [$high getName]"
    }
    create_blockage -region [list $core_x0 $y0 $array_x1 $y1] -max_density $channel_density
    puts [format "Channel room: %.0f%% at most over %.2f %.2f %.2f %.2f" $channel_density $core_x0 $y0 $array_x1 $y1]
}

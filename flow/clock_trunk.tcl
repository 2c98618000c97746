# ==========================================================================
# clock_trunk.tcl : the project's own clock trunk ahead of the tree builder
# ==========================================================================

# Sourced by pre_cts.tcl once the SRAM clock pins are off the clock nets.
# The tree builder alone left the arrivals of clk spread over 0.77 ns: its
# branches span the die, and their leaves differ by levels and by long
# last-level wires (runs t1 and t3). Here each branch of clk (the
# registers on the port's net, and those behind each clock gate) is cut by
# halves across its longer side into clusters of at most TRUNK_CLUSTER
# sinks and TRUNK_SPAN um; each cluster gets a tap buffer at its centre. A
# tree of buffers, each driving at most four, brings the branch's root to
# its taps, with a repeater wherever a wire would exceed TRUNK_REPEAT um.
# Each clock gate moves to the centre of its branch, and a tree of the
# same kind brings the clock port to the gates and to the ungated
# branch's root. The tree builder then builds only the taps' nets and
# pclk (-clk_nets), so the spread under each tap stays small, and
# trunk_balance.tcl (from post_cts.tcl) brings every tap to the same
# arrival (run t4).

foreach name {TRUNK_CLUSTER TRUNK_SPAN TRUNK_REPEAT CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE} {
    if {![info exists ::env($name)]} {
        error "clock_trunk.tcl: $name is not set"
    }
}

set ::trunk_block     [ord::get_db_block]
set ::trunk_master    [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_dbu       [$::trunk_block getDbUnitsPerMicron]
# Sinks and span of a tap at most, and the longest trunk wire before a
# repeater (flow/config.mk)
set ::trunk_cluster   $::env(TRUNK_CLUSTER)
set ::trunk_span      [expr {int($::env(TRUNK_SPAN) * $::trunk_dbu)}]
set ::trunk_repeat    [expr {int($::env(TRUNK_REPEAT) * $::trunk_dbu)}]
set ::trunk_count   0
set ::trunk_taps    {}

# Places where a trunk buffer may not stand: the macros with a margin, and
# the placement blockages
set ::trunk_keepout {}
set ::trunk_margin [expr {10 * $::trunk_dbu}]
foreach inst [$::trunk_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::trunk_keepout [list [expr {[$box xMin] - $::trunk_margin}] [expr {[$box yMin] - $::trunk_margin}] \
                                  [expr {[$box xMax] + $::trunk_margin}] [expr {[$box yMax] + $::trunk_margin}]]
}
foreach blockage [$::trunk_block getBlockages] {
    set box [$blockage getBBox]
    lappend ::trunk_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::trunk_core [list [[$::trunk_block getCoreArea] xMin] [[$::trunk_block getCoreArea] yMin] [[$::trunk_block getCoreArea] xMax] [[$::trunk_block getCoreArea] yMax]]

# The nearest point outside every keep-out box, inside the core. A point
# pushed out of one box may land in another: in the 10.45 um gaps between
# stacked delay-line SRAMs the margins of both overlap, and pushing out of
# one box at a time left trunk buffers in those gaps (run t5). Each round
# pushes every candidate still inside a box out across the four sides of
# that box; the nearest candidate outside all boxes wins.
proc trunk_inside {x y} {
    foreach box $::trunk_keepout {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return {}
}

proc trunk_legal {x y} {
    set x [expr {int($x)}]
    set y [expr {int($y)}]
    lassign $::trunk_core cx0 cy0 cx1 cy1
    set pending [list [list $x $y]]
    for {set round 0} {$round < 4} {incr round} {
        set free {}
        set next {}
        foreach point $pending {
            lassign $point px py
            set box [trunk_inside $px $py]
            if {$box eq {}} {
                lappend free $point
                continue
            }
            lassign $box x0 y0 x1 y1
            foreach candidate [list [list [expr {$x0 - 1}] $py] [list [expr {$x1 + 1}] $py] \
                                    [list $px [expr {$y0 - 1}]] [list $px [expr {$y1 + 1}]]] {
                lassign $candidate nx ny
                if {$nx > $cx0 && $nx < $cx1 - 20000 && $ny > $cy0 && $ny < $cy1 - 5000} {
                    lappend next $candidate
                }
            }
        }
        if {[llength $free] > 0} {
            set best {}
            set best_distance 1e18
            foreach point $free {
                lassign $point px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$distance < $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
            return $best
        }
        set pending $next
    }
    return [list $x $y]
}

# Bins with room for the trunk's cells (clock_room.tcl)
source $::env(PROJECT_DIR)/flow/clock_room.tcl

proc trunk_buffer {x y} {
    lassign [trunk_legal $x $y] x y
    set name clock_trunk_$::trunk_count
    set inst [odb::dbInst_create $::trunk_block $::trunk_master $name]
    room_place $inst [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::trunk_block clock_trunk_net_$::trunk_count]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    incr ::trunk_count
    return [list $inst $net]
}

# A load is {iterm x y}. Split a list of loads into two halves across the
# longer side of their box.
proc trunk_halves {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$wide >= $high ? 1 : 2}]
    set sorted [lsort -real -index $index $loads]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc trunk_extent {loads} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

proc trunk_centre {loads} {
    set sx 0.0
    set sy 0.0
    foreach load $loads {
        set sx [expr {$sx + [lindex $load 1]}]
        set sy [expr {$sy + [lindex $load 2]}]
    }
    set n [llength $loads]
    return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Connect an input pin at (x, y) to the net of a driver at (dx, dy), with
# repeaters along the way where the distance exceeds the repeat length.
proc trunk_reach {net dx dy iterm x y} {
    set distance [expr {abs($x - $dx) + abs($y - $dy)}]
    set steps [expr {int(ceil(double($distance) / $::trunk_repeat)) - 1}]
    for {set i 1} {$i <= $steps} {incr i} {
        set f [expr {double($i) / ($steps + 1)}]
        lassign [trunk_buffer [expr {$dx + $f * ($x - $dx)}] [expr {$dy + $f * ($y - $dy)}]] inst next
        [$inst findITerm A] connect $net
        set net $next
    }
    $iterm connect $net
}

# A tree over the loads in which each buffer drives at most four: each
# level cuts the loads by halves twice. Returns {iterm x y} of the input of
# its root buffer.
proc trunk_tree {loads} {
    if {[llength $loads] <= 4} {
        set children $loads
    } else {
        set groups {}
        foreach half [trunk_halves $loads] {
            if {[llength $half] <= 1} {
                lappend groups $half
            } else {
                lappend groups {*}[trunk_halves $half]
            }
        }
        set children [lmap group $groups {trunk_tree $group}]
    }
    lassign [trunk_centre $children] x y
    lassign [trunk_buffer $x $y] inst net
    lassign [$inst getLocation] bx by
    foreach child $children {
        lassign $child iterm cx cy
        trunk_reach $net $bx $by $iterm $cx $cy
    }
    return [list [$inst findITerm A] $bx $by]
}

proc trunk_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# ==========================================================================
# Branches
# ==========================================================================

# Taps of one branch: the register clock pins on the net, cut into clusters
# and each cluster put on a tap buffer of its own. Returns the tap
# buffers' inputs as loads.
proc trunk_taps {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
        lassign [trunk_location $iterm] x y
        lappend sinks [list $iterm $x $y]
    }
    set clusters [list $sinks]
    set done {}
    while {[llength $clusters] > 0} {
        set next {}
        foreach cluster $clusters {
            if {[llength $cluster] > $::trunk_cluster || [trunk_extent $cluster] > $::trunk_span} {
                lappend next {*}[trunk_halves $cluster]
            } else {
                lappend done $cluster
            }
        }
        set clusters $next
    }
    set clusters $done
    set taps {}
    foreach cluster $clusters {
        lassign [trunk_centre $cluster] x y
        lassign [trunk_buffer $x $y] inst tap_net
        foreach sink $cluster {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend ::trunk_taps [$inst getName]
        lappend ::trunk_tap_nets [$tap_net getName]
        lassign [$inst getLocation] bx by
        lappend taps [list [$inst findITerm A] $bx $by]
    }
    return $taps
}

proc trunk_build {} {
    set ::trunk_tap_nets {}
    set clock_port_net [[$::trunk_block findBTerm clk] getNet]
    set gate_loads {}
    foreach iterm [$clock_port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match *lgcp* [[$inst getMaster] getName]]} continue
        # The gate's own branch, and the gate to its centre
        set branch_net [[$inst findITerm GCLK] getNet]
        set taps [trunk_taps $branch_net]
        lassign [trunk_centre $taps] gx gy
        lassign [trunk_legal $gx $gy] gx gy
        $inst setLocation [expr {int($gx)}] [expr {int($gy)}]
        foreach tap $taps {
            [lindex $tap 0] disconnect
        }
        set root [trunk_tree $taps]
        lassign $root root_iterm rx ry
        trunk_reach $branch_net $gx $gy $root_iterm $rx $ry
        lappend gate_loads [list [$inst findITerm CLK] $gx $gy]
        puts [format "Clock trunk: %s, %d taps" [$branch_net getName] [llength $taps]]
    }

    # The registers on the port's own net form the ungated branch
    set taps [trunk_taps $clock_port_net]
    foreach tap $taps {
        [lindex $tap 0] disconnect
    }
    set ungated [trunk_tree $taps]
    puts [format "Clock trunk: ungated, %d taps" [llength $taps]]

    # The port drives the gates and the ungated branch's root
    foreach load $gate_loads {
        [lindex $load 0] disconnect
    }
    set port_loads [concat $gate_loads [list $ungated]]
    set root [trunk_tree $port_loads]
    lassign $root root_iterm rx ry
    set port_box [[lindex [[$::trunk_block findBTerm clk] getBPins] 0] getBBox]
    trunk_reach $clock_port_net [$port_box xMin] [$port_box yMin] $root_iterm $rx $ry

    puts "Clock trunk: $::trunk_count buffers, [llength $::trunk_taps] taps"
    room_report trunk

    # The tree builder builds the taps' nets and pclk only
    set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
        -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
        -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
        -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
        -clk_nets [concat $::trunk_tap_nets pclk]]
}
trunk_build

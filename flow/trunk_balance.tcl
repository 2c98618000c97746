# ==========================================================================
# trunk_balance.tcl : every tap of the clock trunk to the same arrival
# ==========================================================================

# Sourced by post_cts.tcl once the SRAM clock pins hang on their leaves and
# the constraints see the propagated tree. clock_trunk.tcl put every branch
# of clk on taps of about the same size, and the tree builder gave each tap
# a tree of its own, so the spread under one tap is small (at most
# 0.063 ns in run t4). The taps themselves differ by up to 0.9 ns: gates,
# levels and repeaters differ from branch to branch. Buffers ahead of
# early subtrees bring every tap's median arrival (late, slow corner) to
# that of the latest tap: from the top of the trunk down, each load gets
# as many whole stages of TRUNK_STAGE ns as every tap below it still
# lacks, so that a subtree that is early as a whole is delayed once, above
# its taps. A stage is taken longer than a buffer's delay, so no load
# overshoots; the rounds go on until no load lacks a whole stage.

if {![info exists ::env(TRUNK_STAGE)]} {
    error "trunk_balance.tcl: TRUNK_STAGE is not set"
}
set ::trunk_stage $::env(TRUNK_STAGE)
set ::trunk_pad   sg13g2_buf_16
set ::trunk_tap_set {}
foreach tap $::trunk_taps {
    dict set ::trunk_tap_set $tap 1
}

proc trunk_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

# The instance that drives a load pin, named inst/pin
proc trunk_driver {pin} {
    set slash [string last / $pin]
    set inst  [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net   [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "trunk_balance.tcl: no driver on the net of $pin"
}

proc trunk_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Register and SRAM clock pins below a tap's net
proc trunk_sinks {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[trunk_is_buffer $inst]} {
            set out [trunk_output $inst]
            if {$out ne "NULL"} {
                lappend pins {*}[trunk_sinks $out]
            }
        } else {
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

# The trunk below a net: a list of loads {pin taps loads-below}, one for
# each load with taps below it
proc trunk_walk {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set pin  $name/[[$iterm getMTerm] getName]
        if {[dict exists $::trunk_tap_set $name]} {
            lappend loads [list $pin [list $name] {}]
            continue
        }
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            set out [[$inst findITerm GCLK] getNet]
        } elseif {[trunk_is_buffer $inst]} {
            set out [trunk_output $inst]
        } else {
            continue
        }
        if {$out eq "NULL"} continue
        set below [trunk_walk $out]
        set taps {}
        foreach load $below {
            lappend taps {*}[lindex $load 1]
        }
        if {[llength $taps] > 0} {
            lappend loads [list $pin $taps $below]
        }
    }
    return $loads
}

# From the top down, each load is delayed by the whole stages that every
# tap below it still lacks, counting the stages already given above it.
proc trunk_pad {loads deficits given} {
    set added 0
    foreach load $loads {
        lassign $load pin taps below
        set lack [tcl::mathfunc::min {*}[lmap tap $taps {
            if {![dict exists $deficits $tap]} continue
            dict get $deficits $tap
        }]]
        set count [expr {max(0, int(($lack - $given) / $::trunk_stage))}]
        for {set i 0} {$i < $count} {incr i} {
            insert_buffer -buffer_cell $::trunk_pad -load_pins [get_pins $pin] \
                -buffer_name clock_trunk_pad -net_name clock_trunk_pad_net
            # The new buffer drives the load: to a bin with room
            # (clock_room.tcl)
            set pad [trunk_driver $pin]
            lassign [$pad getLocation] x y
            room_place $pad $x $y
        }
        incr added $count
        incr added [trunk_pad $below $deficits [expr {$given + $count * $::trunk_stage}]]
    }
    return $added
}

proc trunk_median {pins} {
    set values [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set ::trunk_tap_sinks {}
foreach tap $::trunk_taps {
    set inst [[ord::get_db_block] findInst $tap]
    dict set ::trunk_tap_sinks $tap [trunk_sinks [trunk_output $inst]]
}

# The tree builder's buffers now stand too: the bins are counted again
room_grid
set ::trunk_padded 0
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
for {set round 0} {$round < 5} {incr round} {
    estimate_parasitics -placement
    set medians {}
    dict for {tap pins} $::trunk_tap_sinks {
        if {[llength $pins] > 0} {
            dict set medians $tap [trunk_median $pins]
        }
    }
    set values [lsort -real [dict values $medians]]
    set target [lindex $values end]
    set deficits {}
    dict for {tap median} $medians {
        dict set deficits $tap [expr {$target - $median}]
    }
    set added [trunk_pad [trunk_walk $clock_net] $deficits 0.0]
    incr ::trunk_padded $added
    puts [format "Trunk balance round %d: %d taps, medians %.3f to %.3f ns, %d buffers" \
        $round [llength $values] [lindex $values 0] [lindex $values end] $added]
    if {$added == 0} break
}
puts "Trunk balance buffers: $::trunk_padded"
room_report balance
detailed_placement

# ==========================================================================
# t1_leaf_balance.tcl : leaf balance trial inserted into post_cts.tcl
# ==========================================================================

# Run t1 (runs/t1_clock_spread.rst) inserted this text into a copy of
# flow/post_cts.tcl of commit 8779262, after the branch balance and before
# the port registers, and left out the timing repair at its end. The
# copy ran as POST_CTS_TCL of the base's tree stage, with TRIAL_WINDOW set
# to 0.20. Its first trial also ran repair_clock_nets -max_wire_length 250
# after the first summary.

proc clock_sink_groups {} {
    # driver instance -> sink pins (registers and SRAM clock pins)
    set groups {}
    foreach clock [all_clocks] {
        array unset ::branch_sinks
        array unset ::branch_roots
        foreach source [get_property $clock sources] {
            walk_clock [[ord::get_db_block] findNet [get_full_name $source]] [get_name $clock]
        }
        foreach branch [array names ::branch_sinks] {
            foreach pin $::branch_sinks($branch) {
                set iterm [sta::sta_to_db_pin [get_pins $pin]]
                set driver [driver_of [$iterm getNet]]
                dict lappend groups [list [get_name $clock] [$driver getName]] $pin
            }
        }
    }
    return $groups
}

proc spread_summary {label} {
    estimate_parasitics -placement
    foreach clock [all_clocks] {
        set values {}
        foreach {key pins} [clock_sink_groups] {
            if {[lindex $key 0] ne [get_name $clock]} continue
            foreach pin $pins { lappend values [get_property [get_pins $pin] arrival_max_rise] }
        }
        set sorted [lsort -real $values]
        puts [format "TRIAL %s %s: %d sinks, %.3f to %.3f, spread %.3f" $label [get_name $clock] \
            [llength $sorted] [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
}

spread_summary "after branch balance"


set window $::env(TRIAL_WINDOW)
set delay_cell sg13g2_buf_2
set leaf_buffers 0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set groups [clock_sink_groups]
    set medians {}
    dict for {key pins} $groups {
        dict set medians $key [median_arrival $pins]
    }
    set added 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set latest -1e9
        dict for {key median} $medians {
            if {[lindex $key 0] eq $name && $median > $latest} { set latest $median }
        }
        set target [expr {$latest - $window}]
        dict for {key median} $medians {
            if {[lindex $key 0] ne $name} continue
            set deficit [expr {$target - $median}]
            set count [expr {$round == 0 ? int($deficit / 0.11) : int(round($deficit / 0.10))}]
            if {$count <= 0} continue
            set driver [[ord::get_db_block] findInst [lindex $key 1]]
            set out [output_net $driver]
            set only_sinks [expr {[sink_count $out] == [llength [dict get $groups $key]]}]
            if {$only_sinks && [is_buffer $driver]} {
                set load [get_pins [$driver getName]/A]
            } else {
                set load [lmap p [dict get $groups $key] {get_pins $p}]
            }
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell [expr {$only_sinks ? $delay_cell : "sg13g2_buf_4"}] -load_pins $load \
                    -buffer_name leaf_delay -net_name leaf_delay_net
                incr added
            }
        }
    }
    incr leaf_buffers $added
    puts "TRIAL leaf balance round $round: $added buffers"
    if {$added == 0} break
}
detailed_placement
spread_summary "after leaf balance ($leaf_buffers buffers, window $window)"

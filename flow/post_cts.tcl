# ==========================================================================
# post_cts.tcl : SRAM clocks, trunk and branch balance, then timing repair
# ==========================================================================

set block         [ord::get_db_block]
set fanout_limit  8
set clock_buffer  sg13g2_buf_16

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# Clock nets of the registers that a net reaches through buffers
proc capture_clock_nets {net depth} {
    set nets {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst  [$iterm getInst]
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![[$inst getMaster] isBlock]} {
            lappend nets [$clock getNet]
        } elseif {$depth > 0 && [is_buffer $inst] && [output_net $inst] ne "NULL"} {
            lappend nets {*}[capture_clock_nets [output_net $inst] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $nets]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# ==========================================================================
# SRAM clocks
# ==========================================================================

# pre_cts.tcl took the SRAM clock pins off the clock nets. Each pin joins
# the nearest leaf that clocks the SRAM's own capture registers, so the
# SRAM and those registers see the same arrival. A full leaf gets a twin
# buffer on its parent net instead.
set twins 0
foreach record $::sram_clock_pins {
    lassign $record inst_name pin_name old_net
    set inst  [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y

    set leaves {}
    foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend leaves {*}[capture_clock_nets [$output getNet] 2]
        }
    }

    set best      NULL
    set best_full NULL
    set best_distance 1e12
    set full_distance 1e12
    foreach leaf [lsort -unique $leaves] {
        set driver [driver_of $leaf]
        if {$driver eq "NULL" || ![is_buffer $driver]} continue
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {[sink_count $leaf] < $fanout_limit && $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
        if {$distance < $full_distance} {
            set best_full $leaf
            set full_distance $distance
        }
    }

    if {$best ne "NULL"} {
        $iterm connect $best
        puts "SRAM clock $inst_name/$pin_name on leaf [$best getName]"
        continue
    }

    set parent NULL
    if {$best_full ne "NULL"} {
        set driver [driver_of $best_full]
        set parent [[$driver findITerm A] getNet]
    }
    if {$parent eq "NULL" || [sink_count $parent] >= $fanout_limit} {
        $iterm connect [$block findNet $old_net]
        puts "WARNING: no register leaf for $inst_name/$pin_name, left on $old_net"
        continue
    }
    set twin [odb::dbInst_create $block [$driver getMaster] sram_clock_buffer_$twins]
    $twin setLocation $pin_x $pin_y
    $twin setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_net_$twins]
    $net setSigType CLOCK
    [$twin findITerm A] connect $parent
    [$twin findITerm X] connect $net
    $iterm connect $net
    incr twins
    puts "SRAM clock $inst_name/$pin_name on twin of [$driver getName]"
}

# ==========================================================================
# Trunk balance
# ==========================================================================

# The taps of clock_trunk.tcl to one arrival, on the propagated tree
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
source $::env(PROJECT_DIR)/flow/trunk_balance.tcl

# ==========================================================================
# Branch balance
# ==========================================================================

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# Sinks of each branch: the registers behind one clock gate, or the free
# registers of a clock. The walk also notes, for each branch, the pins
# below which only that branch hangs.
proc walk_clock {net branch} {
    set below {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [$inst getName]/[[$iterm getMTerm] getName]
        if {[is_buffer $inst]} {
            set sub {}
            if {[output_net $inst] ne "NULL"} {
                set sub [walk_clock [output_net $inst] $branch]
            }
        } elseif {[string match *lgcp* [[$inst getMaster] getName]]} {
            set sub [walk_clock [[$inst findITerm GCLK] getNet] [$inst getName]]
        } else {
            lappend ::branch_sinks($branch) $pin
            set sub [list $branch]
        }
        lappend loads [list $pin $sub]
        lappend below {*}$sub
    }
    set below [lsort -unique $below]
    if {[llength $below] > 1} {
        foreach load $loads {
            lassign $load pin sub
            if {[llength $sub] == 1} {
                lappend ::branch_roots([lindex $sub 0]) $pin
            }
        }
    }
    return $below
}

proc median_arrival {pins} {
    set values [lsort -real [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]]
    return [lindex $values [expr {[llength $values] / 2}]]
}

# The tree builder leaves the gated branches up to 1 ns apart. Buffers
# ahead of each early branch bring its median arrival to that of the
# latest branch of the clock. The first round rounds down, so that no
# branch overshoots.
set stage_delay 0.1
set inserted 0
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set added 0
    foreach clock [all_clocks] {
        array unset ::branch_sinks
        array unset ::branch_roots
        foreach source [get_property $clock sources] {
            walk_clock [$block findNet [get_full_name $source]] [get_name $clock]
        }
        set medians {}
        foreach branch [array names ::branch_sinks] {
            dict set medians $branch [median_arrival $::branch_sinks($branch)]
        }
        set target [tcl::mathfunc::max {*}[dict values $medians]]
        foreach branch [dict keys $medians] {
            set deficit [expr {$target - [dict get $medians $branch]}]
            set count [expr {$round == 0 ? int($deficit / (1.1 * $stage_delay)) : int(round($deficit / $stage_delay))}]
            puts [format "Branch %-28s median %.3f ns, short by %.3f ns, %d buffers" $branch [dict get $medians $branch] $deficit $count]
            if {$count <= 0 || ![info exists ::branch_roots($branch)]} continue
            foreach pin $::branch_roots($branch) {
                for {set i 0} {$i < $count} {incr i} {
                    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin] \
                        -buffer_name clock_delay -net_name clock_delay_net
                    incr added
                }
            }
        }
    }
    incr inserted $added
    if {$added == 0} break
}
puts "Branch balance buffers: $inserted"

detailed_placement
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
report_clock_latency -digits 3

# ==========================================================================
# Port registers
# ==========================================================================

# Sign-off wants every register on a port path within 500 ps of its
# clock's mean arrival at each corner (run p9: 0.814 ns on 12 of 179
# channel-bus registers). The mean is the one that the SDC's port budgets
# use (/opt/signoff/sdc.tcl, ::clock_arrival::measure). An early register
# gets a chain of small buffers ahead of its clock pin; a late one moves
# to the net above its leaf buffer while that net has room under the
# fanout limit. The window is kept narrower than 500 ps for the changes
# of routing.
set port_window  0.30
set port_target  0.10
set port_buffer  sg13g2_buf_2
set ::port_skip  {clk pclk rst_n presetn test_mode scan_en}

proc port_registers {} {
    set inputs  [lmap port [all_inputs] {
        set name [get_name $port]
        if {$name in $::port_skip || [string match scan_in* $name]} continue
        set port
    }]
    set outputs [lmap port [all_outputs] {
        if {[string match scan_out* [get_name $port]]} continue
        set port
    }]
    set found {}
    foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] \
                        [get_fanin -to $outputs -startpoints_only -flat]] {
        if {[$pin is_top_level_port]} continue
        dict set found [get_full_name [$pin instance]] 1
    }
    return $found
}

# The clock's mean arrival at each corner over all its registers, and the
# clock pins of its port registers. The mean is measured once: the few
# port registers that change below move it by a few picoseconds.
proc port_clock {clock registers} {
    lassign [::clock_arrival::measure $clock] name pins means
    set ports {}
    dict for {pin corners} $pins {
        if {[dict exists $registers [get_full_name [$pin instance]]]} {
            lappend ports $pin
        }
    }
    return [list $means $ports]
}

# {clock_pin deviation_ns}: the largest distance from the mean over the
# corners, signed
proc port_deviations {clock means pins} {
    sta::worst_slack_cmd max
    set result {}
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set times  [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
        set worst 0.0
        dict for {corner time} [dict get $times $clock] {
            set offset [expr {($time - [dict get $means $corner]) * 1e9}]
            if {abs($offset) > abs($worst)} { set worst $offset }
        }
        lappend result $pin $worst
    }
    return $result
}

set port_regs [port_registers]
puts "Port registers: [dict size $port_regs]"
set port_buffers 0
set port_moves   0
estimate_parasitics -placement
foreach clock {clk pclk} {
    lassign [port_clock $clock $port_regs] means pins
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set changed 0
        set worst 0.0
        foreach {pin offset} [port_deviations $clock $means $pins] {
            if {abs($offset) > abs($worst)} { set worst $offset }
            if {$offset < -$port_window} {
                set count [expr {max(1, int((-$offset - $port_target) / ($round == 0 ? 0.12 : 0.10)))}]
                for {set i 0} {$i < $count} {incr i} {
                    insert_buffer -buffer_cell $port_buffer -load_pins $pin \
                        -buffer_name port_clock_delay -net_name port_clock_net
                }
                incr port_buffers $count
                incr changed
            } elseif {$offset > $port_window} {
                set iterm  [sta::sta_to_db_pin $pin]
                set driver [driver_of [$iterm getNet]]
                if {$driver eq "NULL" || ![is_buffer $driver]} continue
                set parent [[$driver findITerm A] getNet]
                if {$parent eq "NULL" || [sink_count $parent] >= $fanout_limit} continue
                $iterm connect $parent
                incr port_moves
                incr changed
            }
        }
        puts [format "Port registers of %s, round %d: %d, worst %.3f ns from the mean, %d changed" \
            $clock $round [llength $pins] $worst $changed]
        if {$changed == 0} break
    }
}
puts "Port register clock buffers: $port_buffers, moves up the tree: $port_moves"

detailed_placement
read_sdc $::env(BLOCK_SDC)
source $::env(PROJECT_DIR)/flow/repair_targets.tcl
estimate_parasitics -placement

# ==========================================================================
# Timing repair
# ==========================================================================

# Slews to the flow's target first (repair_targets.tcl): the tree's
# legalization moved cells since placement. Then setup on every failing
# endpoint, then hold at both corners.
repair_design -verbose -match_cell_footprint -cap_margin $::env(CAP_MARGIN)

# scan_en is 0 in the functional mode (doc/integration.rst, test pins), and
# the flow leaves it free only so that hold repair covers the shift paths
# (constraints/megrim_dbf_func.sdc). Its setup at the functional period is
# therefore void, and every setup repair of the flow sets it false; sign-off
# times it at the shift period in the shift mode
# (constraints/megrim_dbf_shift.sdc, runs/t2_scan_enable_shift.rst).
# Timed here at the functional period, it took 2,000 of this pass's 3,500
# moves on one scan-enable pin (run p11). The setup margin is the loss from
# this stage to sign-off in run p12 (flow/config.mk).
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

detailed_placement
check_placement -verbose

# Supplies of the clock and repair buffers
global_connect

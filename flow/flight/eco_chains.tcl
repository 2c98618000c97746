# ==========================================================================
# eco_chains.tcl : fourth ECO round, rebuffer runs, weak buffers and weak drivers
# ==========================================================================

# The repair on the flight's global routes strung runs of up to 46
# rebuffer cells, each driving only the next, within 9 to 40 um, on lanes
# 0 and 1's weight paths; the three rounds of flow/eco.tcl size cells only
# and cannot take them out. Run f3's third round read -0.625 ns (TNS
# -6.75 ns), of which 7 such runs (123 cells) gave 0.3 to 5.3 ns on the
# failing paths (runs/f3_window_control.rst, section 9). This round reads
# the third round's database and parasitics, removes every run of three or
# more rebuffer cells on a setup path under 0.05 ns, routes the merged
# nets again and extracts. The flow's fifth round (flow/eco.tcl, ECO_ROUND
# = 5) then repairs on the new routes. Buffer removal is kept out of the
# shared rounds: there a removed buffer's merged net would be read
# without wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_3.odb 5_4_eco_3.sdc
set_propagated_clock [all_clocks]
# scan_en's setup as in the shared rounds (flow/eco.tcl)
set_false_path -setup -from [get_ports scan_en]
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/5_4_eco_3_after.spef] {
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]

proc worst {label} {
    puts [format "eco round 4, %s: setup wns %.3f ns tns %.2f ns, hold wns %.3f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# A rebuffer cell whose output net has one load
proc sole_load {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [expr {[llength [[$iterm getNet] getITerms]] == 2}]
        }
    }
    return 0
}

# Runs of at least $least rebuffer cells in a row on the setup paths
# under $slack ns, by the cells' full names
proc chain_runs {least slack} {
    set seen {}
    set runs {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 500 \
                          -endpoint_path_count 1 -slack_max $slack] {
        set run {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set cell [get_cells -of_objects $pin]
            set inst [sta::sta_to_db_inst $cell]
            if {[string match *rebuffer* [$inst getName]] && [sole_load $inst]} {
                lappend run [get_full_name $cell]
                # The nets on its pins, of which the merged net keeps one
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                        dict set ::chain_nets [$net getName] 1
                    }
                }
                continue
            }
            if {[llength $run] >= $least && ![dict exists $seen [lindex $run 0]]} {
                dict set seen [lindex $run 0] 1
                lappend runs $run
            }
            set run {}
        }
    }
    return $runs
}

# Buffers of drive 1 or 2 whose stage takes over $delay ns on a failing
# setup path, by name
proc weak_buffers {delay} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max 0] {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell ref_name] in {sg13g2_buf_1 sg13g2_buf_2}
                    && $arrival - $previous > $delay} {
                    dict set found [get_full_name $cell] 1
                }
            }
            set previous $arrival
        }
    }
    return [dict keys $found]
}

# Logic cells of drive 1 or 2 whose stage takes over $delay ns with an
# output transition over $slew ns on a failing setup path, by output pin. Run c5's last
# three rounds left lane 1's weight result and lane 0's band sample 0.3
# to 0.5 ns short, each through such a gate driving a wire of 0.4 to
# 1.5 mm (a21oi_2 into 0.14 pF at 0.74 ns, xnor2_1 into 0.07 pF at
# 0.80 ns), which the kit offers no stronger size of, and which sizing in
# the shared rounds therefore leaves as it is.
proc weak_drivers {delay slew} {
    set found {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 \
                          -endpoint_path_count 1 -slack_max 0] {
        set previous ""
        foreach point [get_property $path_end points] {
            set pin     [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                set cell   [get_cells -of_objects $pin]
                set master [get_property $cell ref_name]
                if {[regexp {^sg13g2_.*_[12]$} $master]
                    && ![regexp {^sg13g2_(buf|s?df|dl|s?lgcp)} $master]
                    && $arrival - $previous > $delay
                    && [get_property $pin slew_max] > $slew} {
                    dict set found [get_full_name $pin] 1
                }
            }
            set previous $arrival
        }
    }
    return [dict keys $found]
}

worst "routed"
set ::chain_nets {}
set runs [chain_runs 3 0.05]
set names [concat {*}$runs]
puts "eco round 4: [llength $runs] runs of rebuffer cells, [llength $names] cells"

# The shared rounds size such buffers but send them back when the
# legalizer moves them over 10 um (flow/eco_placement.tcl). On f4's third
# round that left a monitor read path at -0.240 ns through five drive-1
# buffers of 0.45 to 0.77 ns on 0.04 to 0.14 pF (runs/f4_grt_repair.rst,
# section 4). This round sizes them to drive 4 with 40 um of room, and
# routes their nets again.
set weak [weak_buffers 0.4]
puts "eco round 4: [llength $weak] buffers of drive 1 or 2 over 0.4 ns on failing paths"
# A buffer of drive 8 beside each weak logic driver, which takes over the
# driver's loads and wire
set drivers [weak_drivers 0.4 0.35]
puts "eco round 4: [llength $drivers] logic drivers of drive 1 or 2 over 0.4 ns into long wires on failing paths"
# Inputs that the functional constraints hold by case analysis
# (constraints/megrim_dbf_func.sdc, held_ports) are constant to the
# flow's repairs, which therefore never buffer them. On c5, test_mode
# reached its 23 gates at the lanes' delay lines and the trajectory
# macros, 1.6 mm from its pin, straight from the port, with the route
# stage's 69 antenna diodes on the same net: sign-off's slew check, which
# ignores the case analysis, read 3.11 ns against the kit's 2.51 ns at
# all 73 pins of the net. Such a net gets a drive-16 buffer beside its
# port, which then drives the route alone.
set held {}
foreach port_name {test_mode} {
    set net [[$block findBTerm $port_name] getNet]
    set loads [expr {[llength [$net getITerms]]}]
    if {$loads > 1} {
        lappend held $port_name
    }
}
puts "eco round 4: [llength $held] held inputs driving their nets from the port: $held"
# With none of these, the third round's database and parasitics go on
if {[llength $names] == 0 && [llength $weak] == 0 && [llength $drivers] == 0 && [llength $held] == 0} {
    puts "eco round 4: nothing to remove"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_4.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_4.sdc
    file copy -force $::env(RESULTS_DIR)/5_4_eco_3_after.spef $::env(RESULTS_DIR)/5_4_eco_4_after.spef
    spef_corners $::env(RESULTS_DIR)/5_4_eco_4_after.spef
    exit
}

# As in flow/eco.tcl: the antenna check and repair come before the
# incremental global route. Without them it stopped with GRT-0703 (no
# routing segment at a pin position), in this round's first two starts.
check_antennas
remove_fillers
repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 10
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/5_4_eco_3_after.spef] {
    read_spef -corner $corner $spef
}
global_route -start_incremental
# Each name is one cell, passed as an argument of its own: an argument
# that matches no cell makes remove_buffers take every buffer
if {[llength $names] > 0} {
    remove_buffers {*}$names
    worst "runs removed, merged nets without wire"
}

# The nets on an instance's signal pins, to be routed again
proc rewire_pins_of {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::chain_nets [$net getName] 1
        }
    }
}

# Weak buffers to drive 4, and the drivers' new buffers, legalized with
# every other cell locked. Names are the timer's; the database's escape
# the brackets of the lanes' names.
source [file join $::env(PROJECT_DIR) flow eco_placement.tcl]
set units [$block getDbUnitsPerMicron]
set before {}
foreach name $weak {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    rewire_pins_of $inst
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
}
set fresh {}
foreach pin_name $drivers {
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    set inst  [$iterm getInst]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins $pin_name]] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name eco_drive -net_name eco_drive_net
    # The new buffer is the other end of the driver's new net
    foreach other [[$iterm getNet] getITerms] {
        if {[$other getInst] ne $inst} {
            set buffer [$other getInst]
            dict set fresh [$buffer getName] [list $x $y]
            rewire_pins_of $buffer
        }
    }
}
foreach port_name $held {
    set bterm [$block findBTerm $port_name]
    set net   [$bterm getNet]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set before_net [$net getName]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $before_net] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name eco_held -net_name eco_held_net
    # The new buffer is the one cell on the port's net now
    foreach iterm [[$bterm getNet] getITerms] {
        set buffer [$iterm getInst]
        dict set fresh [$buffer getName] [list $x $y]
        rewire_pins_of $buffer
        puts "eco round 4: [$buffer getName] drives the loads of $port_name"
    }
}
if {[llength $weak] > 0 || [dict size $fresh] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] && ![dict exists $fresh $name]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    set reverted [bound_moves $before 40.0]
    puts "eco round 4: [expr {[llength $weak] - [llength $reverted]}] buffers sized, [llength $reverted] kept"
    foreach inst $reverted {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    if {[llength $reverted] > 0} {
        detailed_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name site} $fresh {
        lassign [[$block findInst $name] getLocation] new_x new_y
        puts [format "eco round 4: %s %.1f um from its driver" $name \
            [expr {(abs($new_x - [lindex $site 0]) + abs($new_y - [lindex $site 1])) / double($units)}]]
    }
    puts "eco round 4: [dict size $fresh] driver and port buffers inserted"
    check_placement -verbose
    worst "buffers sized and inserted, their nets without wire"
}

set rewired 0
foreach net_name [dict keys $::chain_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
puts "eco round 4: $rewired nets to route again"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco_4.rpt
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_4_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_4_antennas.log
if {![design_is_routed]} {
    error "eco round 4: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_4.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_4.sdc

# Parasitics of the new routes, read by the fifth round
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_4_after.spef
spef_corners $::env(RESULTS_DIR)/5_4_eco_4_after.spef
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/5_4_eco_4_after.spef] {
    read_spef -corner $corner $spef
}
worst "after routing"

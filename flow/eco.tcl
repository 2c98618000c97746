# ==========================================================================
# eco.tcl : repair on the routed database, then incremental routing
# ==========================================================================

# The repair on the global routes works from estimated parasitics. This
# stage extracts the routed database with the flow's OpenRCX rules, repairs
# slew, load, setup and hold on the extracted parasitics, and routes again
# only the nets whose pins changed or moved. Its first round reads
# 5_3_fillcell.odb (the routed and filled database) and writes 5_4_eco.odb
# beside it, and its second (ECO_ROUND = 2) repairs what the new routes of
# the first broke, into 5_4_eco_2.odb. The third (ECO_ROUND = 3) also
# sizes for the kit's slew and load limits, into 5_4_eco_3.odb. Run it
# through the flow's Makefile
# (make run RUN_SCRIPT=...; the project's 'make eco'), so that the flow's
# settings hold.
#
# Nets whose wires stay are read back by the router as they are: on a
# copy of p11, 283 nets spread over the block lost their wires and were
# routed again in three iterations with no violation left. The router
# misreads wires that extraction has ordered, so the parasitics come from a
# session of their own (flow/eco_extract.tcl); run p12, section 6.

# The rounds' files
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round == 1} {
    set input      5_3_fillcell
    set input_sdc  5_route.sdc
    set parasitics 5_4_eco_extracted.spef
    set output     5_4_eco
} else {
    set input      [expr {$round == 2 ? "5_4_eco" : "5_4_eco_[expr {$round - 1}]"}]
    set input_sdc  $input.sdc
    set parasitics ${input}_after.spef
    set output     5_4_eco_$round
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $input.odb $input_sdc
set_propagated_clock [all_clocks]

# As on the global routes (pre_global_route.tcl): scan_en is 0 in the
# functional mode and sign-off times it in the shift mode, so its setup
# at the functional period is left out of the repair. The flow's
# own slew target (repair_targets.tcl) is left out here: on the extracted
# routes it flags some 600 pins that meet the kit's limits, and each
# buffer costs a net routed again.
set_false_path -setup -from [get_ports scan_en]

set block [ord::get_db_block]

# Parasitics of the routed database, extracted in a session of its own
# (flow/eco_extract.tcl), a copy for each corner. Setting the placement
# estimate first, so that new nets would get one, stops the incremental
# global route (EST-0104, runs/e12_eco_sizing.rst).
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/$parasitics] {
    read_spef -corner $corner $spef
}

# Register clock pins over the clock slew target (flow/eco_clock.tcl)
source [file join [file dirname [info script]] eco_clock.tcl]
set clock_slew_target 0.150

# The third round also repairs the pins over the kit's slew and load
# limits, which the timing rounds leave (flow/eco_electrical.tcl). It reads
# the kit's limits alone, as sign-off does, without the flow's 1.0 ns slew
# target.
source [file join [file dirname [info script]] eco_electrical.tcl]
if {$round >= 3} {
    set_max_transition 100 [current_design]
}

proc figures {label} {
    puts [format "eco %s: setup wns %.3f ns tns %.2f ns, hold wns %.3f ns tns %.2f ns" $label \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
        [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
    # The fanout count is left out: sta::max_fanout_violation_count
    # crashed here on the extracted database (signal 11 in CheckFanouts).
    puts [format "eco %s: slew %d, load %d violations" $label \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set late [late_clock_sinks $::clock_slew_target]
    puts [format "eco %s: %d register clock pins over %.3f ns" $label \
        [tcl::mathop::+ 0 {*}[lmap {net sinks} $late {llength $sinks}]] $::clock_slew_target]
}

figures "round $round, routed"

# A round with nothing to repair writes its input unchanged
set late_clock_nets [dict size [late_clock_sinks $clock_slew_target]]
puts "eco round $round: $late_clock_nets clock nets with register pins over $clock_slew_target ns"
set antenna_nets [check_antennas]
set over_limits [expr {$round >= 3 ? [llength [over_limit_pins]] / 2 : 0}]
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && $antenna_nets == 0 && $late_clock_nets == 0 && $over_limits == 0} {
    puts "eco round $round: nothing to repair"
    orfs_write_db $::env(RESULTS_DIR)/$output.odb
    orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc
    file copy -force $::env(RESULTS_DIR)/$parasitics $::env(RESULTS_DIR)/${output}_after.spef
    spef_corners $::env(RESULTS_DIR)/${output}_after.spef
    exit
}

# ==========================================================================
# Repair
# ==========================================================================

# Master, location and the net on each signal pin of every cell. Pin
# swapping changes the last without the others.
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

remove_fillers

# Antennas on the detailed routes, diodes only: the fill is out, so each
# diode finds a site beside its gate. Their nets are routed again below.
# Called inside the incremental global route, the repair made its end
# legalize every cell (run p12, section 6), so it comes first.
repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 10

# A diode on a net drops its extracted parasitics, and the repair then saw
# those nets without wire (EST-0027): on p13 the worst endpoint read +0.158
# ns after 2 resizes where the extraction read -0.895 ns. The extraction is
# read again; the diode's pin, which it does not name, sits at its gate.
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/$parasitics] {
    read_spef -corner $corner $spef
}
figures "round $round, diodes placed"

global_route -start_incremental

# Clock slew at register clock pins first, so that the timing repairs see
# the new buffers (flow/eco_clock.tcl)
repair_clock_sink_slew $clock_slew_target sg13g2_buf_4 80 eco${round}_
if {$round >= 3} {
    size_over_limits 3
}

# Setup by sizing and pin swaps only, hold by buffers at the endpoints.
# Sizing may change a cell's footprint: the kit's buffers and gates of
# other drive strengths have other footprints, and with footprints kept
# p13's first round resized 2 cells for 26 endpoints (buf_1 fanout
# buffers on 0.15 to 0.31 pF, runs/p13_corner_rc.rst section 3.3). A
# resized cell moves in the legalization below, and its nets route again.
# A net that the repair makes has no extracted parasitics, so the repair
# sees it without wire: attempt 9 on p11's copy buffered long nets with
# drive-1 buffers on 0.45 to 0.74 pF and came out at -4.35 ns
# (runs/e12_eco_sizing.rst). Sizing keeps every net and its parasitics,
# and a hold buffer sits at its endpoint. Setup is bounded to 300 passes. The margins are
# small, since the parasitics are the routed ones.
set setup_margin 0.03
set hold_margin  0.02
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 300 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint -verbose

# Only new and resized cells move: the rest is locked around legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# Sized cells moved too far go back, and the cells that moved are
# legalized again around them (flow/eco_placement.tcl)
source [file join [file dirname [info script]] eco_placement.tcl]
set reverted [bound_moves $before $eco_move_limit]
puts "eco: [llength $reverted] cells kept at their sites"
if {[llength $reverted] > 0} {
    foreach inst $reverted {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets of every new, resized, moved, re-pinned or removed cell lose their
# wires: those on its pins now and those on its pins before
set touched {}
set present {}
foreach inst [$block getInsts] {
    set name  [$inst getName]
    set state [cell_state $inst]
    dict set present $name 1
    if {[dict exists $before $name]} {
        if {[dict get $before $name] eq $state} continue
        foreach {pin net_name} [lindex [dict get $before $name] 3] {
            dict set touched $net_name 1
        }
    }
    foreach {pin net_name} [lindex $state 3] {
        dict set touched $net_name 1
    }
}
dict for {name record} $before {
    if {[dict exists $present $name]} continue
    foreach {pin net_name} [lindex $record 3] {
        dict set touched $net_name 1
    }
}
# A wire with a non-orthogonal segment stops the router (DRT-1010). Every
# wire is decoded, and a net with such a segment is routed again. (On
# p11's copy none was found: the segments that stopped the router were
# built by the router itself from wires that extraction had ordered, which
# flow/eco_extract.tcl now keeps out of this session; run p12, section 6.)
proc has_diagonal {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
            return 0
        }
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {} && [lindex $point 0] != [lindex $previous 0] \
                    && [lindex $point 1] != [lindex $previous 1]} {
                return 1
            }
            set previous $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                                  $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set previous {}
        }
    }
}
set diagonal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [has_diagonal $wire]} {
        dict set touched [$net getName] 1
        incr diagonal
    }
}
puts "eco: $diagonal more nets with non-orthogonal segments"

set rewired 0
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} { incr added }
}
puts "eco: $added cells added, $rewired nets to route again"

# The routed design is full where the repair adds cells: the incremental
# global route stopped on congestion (GRT-0232) with 7,318 nets (run p12,
# section 6). The detailed router resolves what the guides overfill.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_${output}.rpt

# ==========================================================================
# Fill and detailed routing
# ==========================================================================

# Fill goes in before detailed routing, as in pre_detail_route.tcl
filler_placement $::env(FILL_CELLS)
global_connect

# Decoded once more after the incremental global route
set diagonal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [has_diagonal $wire]} {
        odb::dbWire_destroy $wire
        incr diagonal
    }
}
puts "eco: $diagonal nets with non-orthogonal segments after the global route"

detailed_route -output_drc $::env(REPORTS_DIR)/${output}_drc.rpt \
    -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/${output}_antennas.log
if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
}

orfs_write_db $::env(RESULTS_DIR)/$output.odb
orfs_write_sdc $::env(RESULTS_DIR)/$output.sdc

# Figures on the new routes, extracted after the database is written. The
# next round reads this extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${output}_after.spef
spef_corners $::env(RESULTS_DIR)/${output}_after.spef
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/${output}_after.spef] {
    read_spef -corner $corner $spef
}
figures "round $round, after the repair"


# ==========================================================================
# eco_macro_pins.tcl : a buffer beside each macro input over its slew limit
# ==========================================================================

# Reads the fifth round's database and parasitics. Each SRAM input pin
# over its Liberty slew limit gets a drive-4 buffer beside it, which then
# drives that pin alone, and the nets on the buffer are routed again.
# Writes 5_4_eco_6. The shared rounds size such a driver, but send it back
# when the legalizer moves it over 10 um: on c5 the and2_1 that drives
# trajectory macro 1's A_WEN stood 320 um from the pin, at 0.759 ns
# against the macro's 0.595 ns at sign-off, after round 5 had tried it at
# drive 2 and sent it back (19.9 um).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_5.odb 5_4_eco_5.sdc
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports scan_en]
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/5_4_eco_5_after.spef] {
    read_spef -corner $corner $spef
}
source [file join $::env(PROJECT_DIR) flow eco_electrical.tcl]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set pins {}
foreach {section name} [over_limit_pins] {
    if {$section ne "slew"} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    dict set pins $name 1
}
puts "eco macro pins: [dict size $pins] macro inputs over their slew limit"

if {[dict size $pins] == 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_6.odb
    orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_6.sdc
    exit
}

# As in the fourth round (flow/flight/eco_chains.tcl)
check_antennas
remove_fillers
repair_antennas sg13g2_antennanp -diode_only -iterations 1 -ratio_margin 10
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/5_4_eco_5_after.spef] {
    read_spef -corner $corner $spef
}
global_route -start_incremental

set fresh {}
set nets {}
foreach name [dict keys $pins] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set old_net [$iterm getNet]
    dict set nets [$old_net getName] 1
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $name] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name eco_macro -net_name eco_macro_net
    set net [$iterm getNet]
    dict set nets [$net getName] 1
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            set buffer [$other getInst]
            dict set fresh [$buffer getName] [list $x $y]
            puts "eco macro pins: [$buffer getName] drives $name"
        }
    }
}

# New buffers legalized with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $fresh [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
dict for {name site} $fresh {
    lassign [[$block findInst $name] getLocation] new_x new_y
    puts [format "eco macro pins: %s %.1f um from its pin" $name \
        [expr {(abs($new_x - [lindex $site 0]) + abs($new_y - [lindex $site 1])) / double($units)}]]
}
check_placement -verbose

foreach net_name [dict keys $nets] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_5_4_eco_6.rpt
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_6_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_6_antennas.log
if {![design_is_routed]} {
    error "eco macro pins: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_6.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_6.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_6_after.spef
spef_corners $::env(RESULTS_DIR)/5_4_eco_6_after.spef
foreach {corner spef} [spef_corner_files $::env(RESULTS_DIR)/5_4_eco_6_after.spef] {
    read_spef -corner $corner $spef
}
puts [format "eco macro pins, after routing: setup wns %.3f ns, hold wns %.3f ns, slew %d violations" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count]]

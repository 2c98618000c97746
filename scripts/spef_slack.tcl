# ==========================================================================
# spef_slack.tcl : slow-corner setup of a routed database from a SPEF
# ==========================================================================

# Environment: ODB, SPEF, SDCMODE (signoff: the committed SDC as sign-off
# reads it; flow: ROUTE_SDC, the flow's written SDC), LIBSET (signoff: the
# trajectory SRAM view from SIGNOFF_LIB; flow: the kit's), and ENDPOINT.
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib
if {$::env(LIBSET) eq "signoff"} {
    read_liberty $::env(SIGNOFF_LIB)
} else {
    read_liberty $kit/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
}
read_db $::env(ODB)

if {$::env(SDCMODE) eq "signoff"} {
    set ::env(SIGNOFF_MODE) func
    set ::env(PROJECT_DIR) [file normalize [file join [file dirname [info script]] ..]]
    read_sdc $::env(PROJECT_DIR)/constraints/megrim_dbf_func.sdc
} else {
    read_sdc $::env(ROUTE_SDC)
}
set_propagated_clock [all_clocks]

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -fields {cap slew} -digits 3 -to [get_pins $::env(ENDPOINT)]

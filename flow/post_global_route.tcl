# ==========================================================================
# post_global_route.tcl : antenna repair on the global routes
# ==========================================================================

# The flow has repaired slew, load, setup and hold on the global routes
# before this hook (SKIP_INCREMENTAL_REPAIR = 0 in flow/config.mk).

# Antennas
# The detailed routes change layers from the global ones: with a margin of
# 30%, 82 nets came out over the ratio after detailed routing in run p12,
# at a median of 262 against 200 and on Metal3 for 62 of them. A margin of
# 60% repairs every global route above 80.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 60
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Supplies of the diodes
global_connect

# Hold is not repaired again here. Between the diodes and this hook's
# estimate, a hold repair stopped p13's route stage twice on an
# inconsistent parasitics state (EST-0104), whether the incremental route
# was opened before or after the estimate. The ECO stage repairs hold on
# the extracted routes (runs/e12_eco_sizing.rst).

# Slack on the global routes, for the log only. The estimate has stopped
# on an inconsistent parasitics state after the diodes (EST-0104, run
# p13), so a failure here is reported and the stage goes on: no check
# reads these lines.
if {[catch {
    estimate_parasitics -global_routing
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    report_tns -digits 3
} message]} {
    puts "post_global_route: no slack report on the global routes ($message)"
}

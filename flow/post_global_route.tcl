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

# Hold again
# The diodes' legalization moves cells after the repair on the global
# routes, and hold in the flow's view went from -0.004 to -0.110 ns (run
# p12). Hold is repaired once more, then the new nets are routed.
# As the flow's own repair does: the resizer keeps the global routes of
# the nets it changes, and the nets that legalization moves are routed
# again after it. An incremental route opened ahead of the estimate stops
# it (EST-0104, run p13's first route stage).
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 60
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Supplies of the diodes and buffers
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

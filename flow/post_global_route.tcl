# ==========================================================================
# post_global_route.tcl : antenna repair on the global routes
# ==========================================================================

# The flow has repaired slew, load, setup and hold on the global routes
# before this hook (SKIP_INCREMENTAL_REPAIR = 0 in flow/config.mk).

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Supplies of the diodes
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

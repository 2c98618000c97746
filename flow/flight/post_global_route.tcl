# ==========================================================================
# post_global_route.tcl : the flight's setup repair without new buffers
# ==========================================================================

# The flow's repair on the flight's global routes strings runs of up to
# 46 rebuffer cells, each driving only the next, on lanes 0 and 1's
# weight paths (run f3: 14 runs of 14 cells or more), and the ECO
# stage's sizing cannot take them out. On f3's global routes a second
# setup repair that may remove buffers but adds none took setup from
# -0.779 to -0.162 ns, while removing the runs outright left -0.412 ns
# (runs/f3_window_control.rst, section 5). It runs here, ahead of the
# base's antenna repair, with the flow's pattern: repair, then
# legalization inside an incremental global route.
puts "Flight: setup on the global routes before the second repair"
report_worst_slack -max -digits 3
report_tns -digits 3

repair_timing -setup -repair_tns 100 -skip_buffering -max_passes 200 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_flight_repair.rpt

estimate_parasitics -global_routing
puts "Flight: setup on the global routes after the second repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

source $::env(PROJECT_DIR)/flow/post_global_route.tcl

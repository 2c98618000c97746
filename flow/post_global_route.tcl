# ==========================================================================
# post_global_route.tcl : antenna repair on the global routes
# ==========================================================================

# No timing repair runs here. The tree step leaves hold met with its
# margin, and repair_design on the global-route parasitics legalized the
# whole block after every few buffers (more than 15 minutes at 110,000
# cells), so slew and load stay as placement repaired them.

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

# ==========================================================================
# post_cts.tcl : constraints on the built tree, then timing repair
# ==========================================================================

# Port budgets count from the tree's mean arrival, so the constraints are
# read again once the tree exists. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

estimate_parasitics -placement
repair_timing_helper

detailed_placement
check_placement -verbose

# Supplies of the clock and repair buffers
global_connect

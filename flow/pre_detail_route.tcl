# ==========================================================================
# pre_detail_route.tcl : filler cells ahead of the router
# ==========================================================================

# Fill placed before detailed routing comes out clean. The kit's decap
# cells are left out of FILL_CELLS.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

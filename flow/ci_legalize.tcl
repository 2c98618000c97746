# ==========================================================================
# ci_legalize.tcl : global placement legalized, for the checks in CI
# ==========================================================================

# CI stops the flow at global placement (3_3_place_gp.odb: scan stitched,
# I/O placed, keep-out back to its full size). Its cells are not yet on
# rows, so the checks would read overlaps, cells in the keep-out and cells
# off the supply rails. This script legalizes that placement as the
# flow's detailed placement does, with no repair, and writes
# 3_ci_legal.odb beside it. Run through the flow's Makefile
# (make run RUN_SCRIPT=...; the project's 'make gplace').
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/3_ci_legal.odb

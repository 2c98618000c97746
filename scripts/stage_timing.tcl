# ==========================================================================
# stage_timing.tcl : setup and hold of a stage database, as sign-off's
# functional mode sees them
# ==========================================================================

# The flow's own reports time scan_en as a free input (the flow leaves it
# free for hold repair) and, at the tree stage, are written before the
# clock-tree hook reads the constraints again. This script reads the
# functional constraints with scan_en held at 0, as sign-off does, so the
# figures of the run records compare from stage to stage. It reports; it
# is not a check.
#
#   STAGE_ODB   placed, tree or routed database
#   STAGE_TREE  1 once the clock tree is built (propagated clocks)
#   STAGE_RC    placement or global_routing (estimate_parasitics mode)
#
# Usage: STAGE_ODB=... STAGE_TREE=1 STAGE_RC=placement \
#            openroad -exit -no_init -threads 4 scripts/stage_timing.tcl

set project [file normalize [file join [file dirname [info script]] ..]]
set libs    [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set srams   {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}

# The cells' Liberty is the flow's (platforms/ihp-sg13g2/lib, revision
# 0.1.3), which sign-off reads too; the kit's libs.ref holds revision 0.1.4,
# whose tables differ. Run p11's figures were read with the kit's copy.
set cells $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
define_corners slow fast
read_liberty -corner slow $cells/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $cells/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach sram $srams {
    read_liberty -corner slow $libs/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
    read_liberty -corner fast $libs/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
}
read_db $::env(STAGE_ODB)

# Wires of each corner, as the flow estimates them (flow/layer_rc.tcl)
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
source $project/flow/layer_rc.tcl

# Sign-off's view: scan_en held at 0
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built $::env(STAGE_TREE)
read_sdc $project/constraints/megrim_dbf_func.sdc
if {$::env(STAGE_TREE)} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -$::env(STAGE_RC)

proc failing {side} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        incr count
    }
    return $count
}

# Worst over both corners: setup binds at the slow one
puts [format "stage_timing: setup wns %.3f tns %.2f" \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts [format "stage_timing: hold wns %.3f tns %.2f" \
    [expr {[sta::worst_slack_cmd min] * 1e9}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
puts "stage_timing: setup failing endpoints [failing max]"
puts "stage_timing: hold failing endpoints [failing min]"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end

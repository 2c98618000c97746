# ==========================================================================
# repair_targets.tcl : the flow's own slew target for repair
# ==========================================================================

# The kit's cells allow 2.51 ns of slew at the slow corner, so the stock
# repair leaves drive-1 gates on routes of 100 to 200 fF, each taking 1 to
# 1.6 ns (run p11: the worst placed path, lane 7's analysis transform,
# spent 1.58 ns in one xnor2_1; the worst routed one, in the synthesis
# bank, 4.9 ns in two a21oi_1). A repair to 1.0 ns on p11's placement took
# the worst placed slack from -0.916 to -0.186 ns for 1,546 more cells
# (runs/p12_slew_target.rst). The target is the flow's alone: the
# constraints that sign-off reads keep the kit's limits.
#
# Sourced after the constraints are read, in every stage that repairs.
set_max_transition 1.0 [current_design]

# ==========================================================================
# synth_keep.tcl : lane hierarchy kept through synthesis
# ==========================================================================

# Each lane keeps its own module, and so does its deskew inside it, so that
# the floorplan can hold a lane's cells in its region and leave the deskew
# logic at its delay-line macro. The synthesis bank, its products and the
# adder tree are kept so that synth.tcl can map them apart. Everything else
# is flattened.
setattr -mod -set keep_hierarchy 1 dbf_lane$* dbf_deskew$* dbf_synthesis$* dbf_sum$* dbf_product*

# ==========================================================================
# resize.tcl : setup repair before detailed placement
# ==========================================================================

# Placement repair meets only slew, capacitance and the fanout limit, and
# leaves the scan enable, the resets and the pipeline clear on long chains
# of small buffers. One setup pass on the worst paths rebuilds them by
# timing. The remaining endpoints are left to the repair after the tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 0 -match_cell_footprint -verbose

# The setup repair strings chains of drive-1 rebuffer cells on side paths
# and then stops on them (nine in a row on the synthesis transform in run
# p5). They are removed and the pass is repeated once.
set chains [get_cells -quiet rebuffer*]
puts "Rebuffer cells after the first pass: [llength $chains]"
if {[llength $chains] > 0} {
    remove_buffers {*}[lmap cell $chains {get_full_name $cell}]
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 0 -match_cell_footprint -verbose
}

# Buffers from both repairs join the supplies
global_connect

# ==========================================================================
# resize.tcl : slew and setup repair before detailed placement
# ==========================================================================

# The flow's repair_design has met the kit's limits. A second pass meets
# the flow's own slew target (repair_targets.tcl). Applied from the start,
# the target flags 84,000 pins and the pass had not ended after 35
# minutes; after the stock pass it flags 5,186 and takes a few minutes.
source $::env(PROJECT_DIR)/flow/repair_targets.tcl
estimate_parasitics -placement
repair_design -verbose -match_cell_footprint -cap_margin $::env(CAP_MARGIN)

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

# The setup repair and the removal of chains can leave slews over the
# target: one more pass of repair_design (on p11's placement it cleared
# 210 pins over the trajectory SRAMs' limit that the first pass left).
estimate_parasitics -placement
repair_design -verbose -match_cell_footprint -cap_margin $::env(CAP_MARGIN)

# Buffers from every repair join the supplies
global_connect

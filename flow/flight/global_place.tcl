# ==========================================================================
# global_place.tcl : the flight's channel blockages removed after placement
# ==========================================================================

# The base's hook (fences released, keep-out restored, chains stitched),
# then the partial blockages over the delay-line channels that the
# flight's floorplan set for global placement (flow/flight/floorplan.tcl)
# are removed, so that later cells may use the room that they left.
source [file join [file dirname [info script]] .. global_place.tcl]

set removed 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 2} {
    error "expected the 2 channel blockages of the flight's floorplan, removed $removed"
}
puts "Channel blockages removed: $removed"

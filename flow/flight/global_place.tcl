# ==========================================================================
# global_place.tcl : input registers kept in their channels, blockages removed
# ==========================================================================

source [file join [file dirname [info script]] .. macros.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Each input register (ch_data_q) feeds its lane's deskew logic in the
# channel of the delay-line array that its pins face, and in the flight
# also its channel of the monitor in a lane fence outside the array. The
# placer pulled one register of lanes 0 and 1 out of its channel, below
# the delay-line SRAM of lane 0 (ch_data_q[22] in run f2, ch_data_q[0] in
# run f3): the clock tree and the reset's fanout buffers then grouped it
# with sinks in the channel, and their routes went round the SRAM (clock
# slew 782 ps, an antenna on Metal3 and a recovery miss in run f2,
# runs/f3_window_control.rst, section 4). Such a register is moved into
# its channel at the same x, before the base's hook stitches the scan
# chains by location; detailed placement legalizes it.
set row_height 3.78
lassign [macros_of $::delay_line_master 8] m0 m1 m2 m3 m4 m5 m6 m7
set channels [list \
    [list [lindex [box_of $m0] 3] [lindex [box_of $m1] 1]] \
    [list [lindex [box_of $m4] 3] [lindex [box_of $m5] 1]]]
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {^ch_data_q\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    # Lanes 0 to 3 (bits 0 to 63) face the first channel, 4 to 7 the second
    lassign [lindex $channels [expr {$bit / 64}]] y0 y1
    lassign [$inst getLocation] x y
    set height [expr {[[$inst getMaster] getHeight] / double($units)}]
    set low  [expr {$y0 + $row_height}]
    set high [expr {$y1 - $row_height - $height}]
    set y_um [expr {$y / double($units)}]
    if {$y_um >= $low && $y_um <= $high} continue
    set new_y [expr {$y_um < $low ? $low : $high}]
    puts [format "Input register %s moved from y = %.1f to %.1f um" [$inst getName] $y_um $new_y]
    $inst setLocation $x [expr {round($new_y * $units)}]
    incr moved
}
puts "Input registers moved into their channels: $moved"

# The base's hook (fences released, keep-out restored, SRAM pins, chains
# stitched)
source [file join [file dirname [info script]] .. global_place.tcl]

# The partial blockages over the delay-line channels that the flight's
# floorplan set for global placement (flow/flight/floorplan.tcl) are
# removed, so that later cells may use the room that they left.
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
if {$removed != 2} {
    error "expected the 2 channel blockages of the flight's floorplan, removed $removed"
}
puts "Channel blockages removed: $removed"

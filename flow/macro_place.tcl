# ==========================================================================
# macro_place.tcl : delay-line and trajectory macro placement
# ==========================================================================

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x0 [expr {[$core xMin] / double($units)}]
set core_y0 [expr {[$core yMin] / double($units)}]
set core_x1 [expr {[$core xMax] / double($units)}]
set core_y1 [expr {[$core yMax] / double($units)}]

# Lower-left corner rounded down to the site and row grid
proc place_on_grid {inst x y orient} {
    set x [expr {floor($x / 0.48 + 1e-6) * 0.48}]
    set y [expr {floor($y / 3.78 + 1e-6) * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set delay_lines  [macros_of $::delay_line_master 8]
set trajectories [macros_of $::trajectory_master 4]

set delay_cell   [[lindex $delay_lines 0] getMaster]
set delay_width  [expr {[$delay_cell getWidth] / double($units)}]
set delay_height [expr {[$delay_cell getHeight] / double($units)}]

set trajectory_cell   [[lindex $trajectories 0] getMaster]
set trajectory_width  [expr {[$trajectory_cell getWidth] / double($units)}]
set trajectory_height [expr {[$trajectory_cell getHeight] / double($units)}]

# ==========================================================================
# Trajectory rows
# ==========================================================================

# Pins face the lane band: MX on the south edge, R0 on the north edge.
# T0 and T1 leave a gap for the test pins, and T3 stays 50 um clear of the
# monitor keep-out.
set test_gap          100.0
set keepout_clearance 50.0
set keepout_x0        [lindex $::env(KEEPOUT_AREA) 0]

lassign $trajectories t0 t1 t2 t3

place_on_grid $t0 $core_x0 $core_y0 MX
place_on_grid $t1 [expr {$core_x0 + $trajectory_width + $test_gap}] $core_y0 MX
place_on_grid $t2 $core_x0 [expr {$core_y1 - $trajectory_height}] R0
place_on_grid $t3 [expr {$keepout_x0 - $keepout_clearance - $trajectory_width}] \
    [expr {$core_y1 - $trajectory_height}] R0

# ==========================================================================
# Delay-line array
# ==========================================================================

# Two columns of two face-to-face pairs. Lanes 2p and 2p+1 share the pin
# channel of pair p, with the even lane below it (MX) and the odd lane
# above it (R0). Pairs 0 and 1 sit in the lower row, 2 and 3 in the upper.
# The columns stand 39.4 um apart: the macros block Metal2 to Metal4, and
# the 9.65 um gap of runs p9 and p10 left the 282 nets that cross the
# array to the east mouth of channel 0, where global routing overflowed
# and the repair on the global routes stopped on congestion (p10). The gap
# stays under the 40 um at which floorplan.tcl sets a soft blockage, so it
# is kept for routing and buffers.
set channel    90.0
set column_gap 39.5
set row_gap    10.0

set array_height [expr {4 * $delay_height + 2 * $channel + $row_gap}]
set west_gap     [expr {($core_y1 - $core_y0 - 2 * $trajectory_height - $array_height) / 2}]
set array_y0     [expr {$core_y0 + $trajectory_height + $west_gap}]

for {set pair 0} {$pair < 4} {incr pair} {
    set column [expr {$pair % 2}]
    set row    [expr {$pair / 2}]
    set x      [expr {$core_x0 + $column * ($delay_width + $column_gap)}]
    set y      [expr {$array_y0 + $row * (2 * $delay_height + $channel + $row_gap)}]
    place_on_grid [lindex $delay_lines [expr {2 * $pair}]]     $x $y MX
    place_on_grid [lindex $delay_lines [expr {2 * $pair + 1}]] $x [expr {$y + $delay_height + $channel}] R0
}

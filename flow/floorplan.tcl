# ==========================================================================
# floorplan.tcl : keep-out, channel blockages, lane regions and pins
# ==========================================================================

source [file join [file dirname [info script]] macros.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc area {box} {
    lassign $box x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ==========================================================================
# Monitor keep-out
# ==========================================================================

# No cells, wires or grid of the block over the chip's monitor. The hard
# blockage also removes the rows there, so no followpin rail is drawn.
lassign $::env(KEEPOUT_AREA) keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

# The followpin rails on the keep-out's lower edge are cut with the grid,
# so the row below it stays empty along the keep-out.
set row_height 3.78
create_blockage -region [list $keepout_x0 [expr {$keepout_y0 - $row_height}] $keepout_x1 $keepout_y0]

foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer \
        [dbu $keepout_x0] [dbu $keepout_y0] [dbu $keepout_x1] [dbu $keepout_y1]
}

# ==========================================================================
# Narrow channels
# ==========================================================================

# Channels under 40 um between macros, or between a macro and the core
# edge, get soft blockages, so that global placement leaves them to
# buffers and routing does not overflow at their mouths.
set narrow 40.0

set edges [list \
    [expr {[$core xMin] / double($units)}] [expr {[$core yMin] / double($units)}] \
    [expr {[$core xMax] / double($units)}] [expr {[$core yMax] / double($units)}]]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend boxes [box_of $inst]
    }
}

set channels {}
foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other u0 v0 u1 v1
        set gap_x [expr {$u0 - $x1}]
        set gap_y [expr {$v0 - $y1}]
        if {$gap_x > 0 && $gap_x < $narrow && $v0 < $y1 && $v1 > $y0} {
            lappend channels [list $x1 [expr {max($y0, $v0)}] $u0 [expr {min($y1, $v1)}]]
        }
        if {$gap_y > 0 && $gap_y < $narrow && $u0 < $x1 && $u1 > $x0} {
            lappend channels [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
        }
    }
    lassign $edges e0 f0 e1 f1
    if {$x0 - $e0 > 0 && $x0 - $e0 < $narrow} { lappend channels [list $e0 $y0 $x0 $y1] }
    if {$e1 - $x1 > 0 && $e1 - $x1 < $narrow} { lappend channels [list $x1 $y0 $e1 $y1] }
    if {$y0 - $f0 > 0 && $y0 - $f0 < $narrow} { lappend channels [list $x0 $f0 $x1 $y0] }
    if {$f1 - $y1 > 0 && $f1 - $y1 < $narrow} { lappend channels [list $x0 $y1 $x1 $f1] }
}

foreach channel $channels {
    create_blockage -region $channel -soft
}
puts "Soft blockages in [llength $channels] narrow channels"

# ==========================================================================
# Lane regions
# ==========================================================================

# Each pair of lanes is fenced in a strip of the lane band. The bottom and
# top strips run over the west gaps, and the lanes 4 and 5 take the corner
# beside the keep-out. Every fence is one rectangle, or two whose bounding
# box is closed by the keep-out, because the global placer spreads a fence
# over its bounding box. The fences stay 20 um clear of the trajectory pins
# for the capture registers and hold buffers, leave a 120 um column at the
# east end to the adder tree and keep 10 um apart for cells of no lane.
set pin_room   20.0
set tree_width 120.0
set spacing    10.0

lassign [macros_of $::delay_line_master 8] d0 d1 d2 d3 d4 d5 d6 d7
lassign [macros_of $::trajectory_master 4] t0 t1 t2 t3
lassign $edges core_x0 core_y0 core_x1 core_y1

set band_x0 [expr {[lindex [box_of $d2] 2] + $spacing}]
set band_x1 [expr {$core_x1 - $tree_width}]
set band_y0 [expr {[lindex [box_of $t0] 3] + $pin_room}]
set band_y1 [expr {[lindex [box_of $t2] 1] - $pin_room}]
set array_y0 [expr {[lindex [box_of $d0] 1] - $spacing}]
set array_y1 [expr {[lindex [box_of $d5] 3] + $spacing}]
set short_x [expr {$keepout_x0 - $spacing}]
set short_y [expr {$keepout_y0 - $spacing}]

# The lower three fences get equal areas: a full-width strip, a band
# strip, and a band strip with the piece beside the keep-out.
set full_width [expr {$band_x1 - $core_x0}]
set band_width [expr {$band_x1 - $band_x0}]
set notch      [expr {($short_x - $band_x0) * ($array_y1 - $spacing - $short_y)}]
set share      [expr {($band_width * ($short_y - 2 * $spacing - $band_y0) + $notch) / (2 + $band_width / $full_width)}]
set edge_0     [expr {$band_y0 + $share / $full_width}]
set edge_1     [expr {$short_y - $spacing - ($share - $notch) / $band_width}]
if {$edge_0 > $array_y0} {
    error "the bottom lane fence runs into the delay-line array"
}

set fences [list \
    [list [list $core_x0 $band_y0 $band_x1 $edge_0]] \
    [list [list $band_x0 [expr {$edge_0 + $spacing}] $band_x1 $edge_1]] \
    [list [list $band_x0 [expr {$edge_1 + $spacing}] $band_x1 $short_y] \
          [list $band_x0 $short_y $short_x [expr {$array_y1 - $spacing}]]] \
    [list [list $core_x0 $array_y1 $short_x $band_y1]]]

for {set pair 0} {$pair < 4} {incr pair} {
    set name   "lanes_[expr {2 * $pair}]_[expr {2 * $pair + 1}]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    foreach box [lindex $fences $pair] {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
        set path [$inst getName]
        if {![regexp {^g_lane\\?\[(\d+)\\?\]\.u_lane/} $path -> lane]} continue
        if {$lane / 2 != $pair || [string match */deskew/* $path]} continue
        $group addInst $inst
        incr members
    }
    if {$members == 0} {
        error "no cells found for region $name"
    }
    puts [format "Region %s: %d cells in %.0f um2" $name $members \
        [tcl::mathop::+ {*}[lmap box [lindex $fences $pair] {area $box}]]]
}

# ==========================================================================
# Pins
# ==========================================================================

source [file join [file dirname [info script]] pins.tcl]

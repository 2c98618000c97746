# ==========================================================================
# keepout_release.tcl : keep-out blockage cut down for global placement
# ==========================================================================

# The global placer charges every placement blockage to each lane fence as
# fixed area, wherever it lies, and the whole keep-out would fill the
# fences (GPL-0301). The keep-out has no rows, so only the part inside a
# fence's bounding box needs the blockage while the placer runs. The whole
# blockage is put back right after global placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lmap value $::env(KEEPOUT_AREA) {expr {round($value * $units)}}] x0 y0 x1 y1

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == $x0 && [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
        odb::dbBlockage_destroy $blockage
    }
}

foreach region [$block getRegions] {
    set boxes [$region getBoundaries]
    set u0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set v0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set u1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set v1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    if {max($x0, $u0) < min($x1, $u1) && max($y0, $v0) < min($y1, $v1)} {
        odb::dbBlockage_create $block [expr {max($x0, $u0)}] [expr {max($y0, $v0)}] [expr {min($x1, $u1)}] [expr {min($y1, $v1)}]
    }
}

# ==========================================================================
# Channel mouths
# ==========================================================================

# The channels between the delay-line macros open to the west edge, where
# the channel bus enters. The placer fills their mouths with the capture
# registers and deskew logic, and after the tree stage and the repairs the
# global routes there run over capacity (runs/t5_channel_room.rst). A
# partial blockage on each mouth keeps room for the later cells and the
# routes. It holds for global placement only (global_place.tcl).
source [file join [file dirname [info script]] macros.tcl]

set core       [$block getCoreArea]
set west_edge  [expr {[$core xMin] / double($units)}]
set mouth_end  [expr {$west_edge + $::env(MOUTH_ROOM_LENGTH)}]
set west_boxes {}
foreach inst [macros_of $::delay_line_master 8] {
    set box [box_of $inst]
    if {[lindex $box 0] - $west_edge < 1.0} {
        lappend west_boxes $box
    }
}
set west_boxes [lsort -real -index 1 $west_boxes]

set ::mouth_blockages {}
foreach lower [lrange $west_boxes 0 end-1] upper [lrange $west_boxes 1 end] {
    set bottom [lindex $lower 3]
    set top    [lindex $upper 1]
    if {$top - $bottom < 40.0} continue
    create_blockage -region [list $west_edge $bottom $mouth_end $top] -max_density $::env(MOUTH_ROOM_DENSITY)
    lappend ::mouth_blockages [list $west_edge $bottom $mouth_end $top]
}
puts "Partial blockages on [llength $::mouth_blockages] channel mouths: $::mouth_blockages"
if {[llength $::mouth_blockages] == 0} {
    error "no channel mouth found among the delay-line macros"
}

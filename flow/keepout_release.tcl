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

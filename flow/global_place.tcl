# ==========================================================================
# global_place.tcl : fences released, keep-out restored, chains stitched
# ==========================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The fences have placed the lanes. Repair buffers and clock buffers would
# join no fence, and detailed placement could then find no site for them
# inside a full one (DPL-0017), so the groups are dissolved here. The
# regions stay as suggestions, for the record and the density check.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
        }
        odb::dbGroup_destroy $group
    }
    $region setRegionType SUGGESTED
}

# Keep-out blockage back to its full size
lassign [lmap value $::env(KEEPOUT_AREA) {expr {round($value * $units)}}] x0 y0 x1 y1
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
        odb::dbBlockage_destroy $blockage
    }
}
create_blockage -region $::env(KEEPOUT_AREA)

# Channel mouths free again for the later cells (keepout_release.tcl)
foreach box $::mouth_blockages {
    lassign [lmap value $box {expr {round($value * $units)}}] u0 v0 u1 v1
    foreach blockage [$block getBlockages] {
        set edges [$blockage getBBox]
        if {[$edges xMin] == $u0 && [$edges yMin] == $v0 && [$edges xMax] == $u1 && [$edges yMax] == $v1} {
            odb::dbBlockage_destroy $blockage
        }
    }
}

source [file join [file dirname [info script]] sram_pins.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Supplies of the port and scan buffers
global_connect

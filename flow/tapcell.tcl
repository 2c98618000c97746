# ==========================================================================
# tapcell.tcl : row cutting around macros and the keep-out
# ==========================================================================

# The kit needs no taps. Row pieces under 20 um, such as the gap between
# the delay-line columns, are removed, since no strap reaches their rails.
cut_rows -row_min_width 20

# Rows end at the monitor keep-out
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [lmap value $::env(KEEPOUT_AREA) {expr {round($value * $units)}}] keepout_x0 keepout_y0 keepout_x1 keepout_y1

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $keepout_x0 || [$box yMax] <= $keepout_y0} continue
    if {[$box xMin] >= $keepout_x1 || [$box yMin] >= $keepout_y1} continue

    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set sites  [expr {($keepout_x0 - $x) / [$site getWidth]}]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }
}

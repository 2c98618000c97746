# ==========================================================================
# layout_dump.tcl : instance boxes of a database for the layout picture
# ==========================================================================

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(PICTURE_BOXES) w]

# Outline, then macros, then standard cells by owner
set die [$block getDieArea]
puts $out "die [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set box  [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $out [format "%s %.1f %.1f %.1f %.1f %s" $kind \
        [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
        [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}] [$inst getName]]
}
close $out

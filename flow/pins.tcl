# ==========================================================================
# pins.tcl : pin placement in the written order
# ==========================================================================

source [file join [file dirname [info script]] macros.tcl]
source $::env(PIN_ORDER)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_x0  [expr {[$die xMin] / double($units)}]
set die_y0  [expr {[$die yMin] / double($units)}]
set die_x1  [expr {[$die xMax] / double($units)}]

set gaps [pin_gaps]

# ==========================================================================
# Placement
# ==========================================================================

# Pins sit on the tracks of their layer, at least two tracks apart, and
# spread evenly over their gap less 5 um at each end.
set margin    5.0
set pin_width 0.2
set pin_depth 0.8

set horizontal_layer Metal3
set vertical_layer   Metal2

foreach group $pin_groups {
    lassign $group edge gap names
    set pins [expand_pins $names]
    lassign [dict get $gaps $gap] low high

    if {$edge in {west east}} {
        set layer $horizontal_layer
        set pitch 0.42
        set size  [list $pin_depth $pin_width]
    } else {
        set layer $vertical_layer
        set pitch 0.48
        set size  [list $pin_width $pin_depth]
    }

    set count [llength $pins]
    set span  [expr {$high - $low - 2 * $margin}]
    set step  [expr {$count > 1 ? floor($span / ($count - 1) / $pitch) * $pitch : 0}]
    if {$count > 1 && $step < 2 * $pitch} {
        error "$count pins of $gap do not fit in [format %.1f $span] um"
    }
    set first [expr {round(($low + ($high - $low - ($count - 1) * $step) / 2) / $pitch) * $pitch}]

    set along $first
    foreach pin $pins {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "pin $pin of the pin order is not a port"
        }
        switch $edge {
            west  { set location [list $die_x0 $along] }
            east  { set location [list $die_x1 $along] }
            south { set location [list $along $die_y0] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] is missing from the pin order"
    }
}

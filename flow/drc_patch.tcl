# ==========================================================================
# drc_patch.tcl : metal patches on the routed database, last ECO step
# ==========================================================================

# Reads the last ECO round's database and adds each patch of the
# revision's list (DRC_PATCHES) to its net's wire as a rectangle, then
# writes PATCH_OUTPUT, which the final stage takes. A patch fills a notch
# that the router's own checker passes and the kit's deck does not: on
# run c5 a stack of Via1 and Via2 with Metal2 pads 5 nm apart beside a
# wire junction left 0.2099 um of Metal2 notch against M2.b's 0.21 um.
# Each line of the list: layer, net, then the rectangle's corners in um.
# A patch whose net is missing, or whose rectangle touches no shape of its
# net on its layer, stops the stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATCH_INPUT).odb $::env(PATCH_INPUT).sdc
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# Shapes of a net's wire on one layer, as {x1 y1 x2 y2} in database units
proc wire_boxes {net layer_name} {
    set boxes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} { return $boxes }
    set itr   [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $shape]} {
            set box [$shape cget -shape]
            set layer [$shape cget -layer]
            if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

set count 0
set list_file $::env(DRC_PATCHES)
foreach line [split [string trim [read [open $list_file]]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    # Split on blanks, which keeps the backslashes of escaped names
    lassign [regexp -all -inline {\S+} $line] layer_name net_name x1 y1 x2 y2
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "drc_patch: no net $net_name"
    }
    set layer [$tech findLayer $layer_name]
    foreach var {x1 y1 x2 y2} {
        set $var [expr {round([set $var] * $units)}]
    }
    set touched 0
    foreach box [wire_boxes $net $layer_name] {
        lassign $box bx1 by1 bx2 by2
        if {$bx1 <= $x2 && $bx2 >= $x1 && $by1 <= $y2 && $by2 >= $y1} {
            set touched 1
        }
    }
    if {!$touched} {
        error "drc_patch: the patch on $layer_name at $x1 $y1 touches no wire of $net_name"
    }
    set cx [expr {($x1 + $x2) / 2}]
    set cy [expr {($y1 + $y2) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $layer ROUTED
    $encoder addPoint $cx $cy
    $encoder addRect [expr {$x1 - $cx}] [expr {$y1 - $cy}] [expr {$x2 - $cx}] [expr {$y2 - $cy}]
    $encoder end
    incr count
    puts "drc_patch: $layer_name [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$x2 / double($units)}] [expr {$y2 / double($units)}] on $net_name"
}
puts "drc_patch: $count patches"
orfs_write_db $::env(RESULTS_DIR)/$::env(PATCH_OUTPUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(PATCH_OUTPUT).sdc

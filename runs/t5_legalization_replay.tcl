# ==========================================================================
# t5_legalization_replay.tcl : where legalization moves cells
# ==========================================================================
# Usage: ODB=<tree-stage database> [DPL_ARGS="<x um> <y um>"]
#        openroad -exit -no_init runs/t5_legalization_replay.tcl
# A trial tool of run t5 (runs/t5_channel_room.rst), not a check. It
# repeats what flow/pre_global_route.tcl of commit e570a54 did ahead of
# its legalization (hard blockages in the narrow gaps, a diode beside
# each SRAM input pin and at each gate an SRAM drives), legalizes once
# (with -max_displacement DPL_ARGS where given), and prints every cell
# that legalization moved across a macro, then a count.
read_db $::env(ODB)
set ::pin_antennas {}
set gap_limit 15.0
set gaps 0
foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box    [$blockage getBBox]
    set units  [[ord::get_db_block] getDbUnitsPerMicron]
    set height [expr {([$box yMax] - [$box yMin]) / double($units)}]
    set width  [expr {([$box xMax] - [$box xMin]) / double($units)}]
    if {min($width, $height) < $gap_limit} {
        odb::dbBlockage_create [ord::get_db_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr gaps
    }
}
puts "Gaps under $gap_limit um made hard: $gaps"

set block [ord::get_db_block]
set block [ord::get_db_block]
set ::antenna_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_count  0

proc add_antenna {net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $::antenna_master sram_antenna_$::antenna_count]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr ::antenna_count
    return $inst
}

set height [$::antenna_master getHeight]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {$y - [$box yMin] < [$box yMax] - $y} {
                set y [expr {[$box yMin] - $height}]
            } else {
                set y [$box yMax]
            }
            lappend ::pin_antennas [list [add_antenna $net $x $y] $x $y]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_antenna $net $x $y
            }
        }
    }
}

# positions of every cell before legalization
set before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list $x $y]
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set b [$inst getBBox]; lappend macros [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] }
}
if {[info exists ::env(DPL_ARGS)] && $::env(DPL_ARGS) ne ""} {
    detailed_placement -max_displacement $::env(DPL_ARGS)
} else {
    detailed_placement
}
set far 0; set worst 0; set across 0; set maxdy 0; set maxdx 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [dict get $before [$inst getName]] x y
    lassign [$inst getLocation] nx ny
    set dx [expr {abs($nx-$x)}]; set dy [expr {abs($ny-$y)}]
    if {$dx > $maxdx} {set maxdx $dx}
    if {$dy > $maxdy} {set maxdy $dy}
    if {$dx+$dy > 100000} {incr far}
    foreach m $macros {
        lassign $m mx0 my0 mx1 my1
        if {min($x,$nx) < $mx1 && max($x,$nx) > $mx0 && min($y,$ny) < $my1 && max($y,$ny) > $my0} {
            incr across
            if {$across <= 400} { puts [format "ACROSS %s %.1f %.1f -> %.1f %.1f" [$inst getName] [expr $x/1000.0] [expr $y/1000.0] [expr $nx/1000.0] [expr $ny/1000.0]] }
            break
        }
    }
}
puts [format "REPLAY cells moved over 100 um: %d, across a macro: %d, largest dx %.1f um, dy %.1f um" $far $across [expr $maxdx/1000.0] [expr $maxdy/1000.0]]

# ==========================================================================
# t4_diode_replay.tcl : the SRAM diodes' insertion and legalization alone
# ==========================================================================

# Usage: ODB=<tree-stage database> openroad -exit -no_init runs/t4_diode_replay.tcl
# A trial tool of run t4, not a check. It repeats what
# flow/pre_global_route.tcl of commit e570a54 did to the tree stage's
# database ahead of the antenna put-back (hard blockages in the narrow
# gaps, a diode beside each SRAM input pin and at each gate an SRAM
# drives, one legalization), and counts the pin diodes that moved more
# than 100 um from where they were put.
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

detailed_placement
set far 0
set worst 0
foreach record $::pin_antennas {
    lassign $record inst x y
    lassign [$inst getLocation] now_x now_y
    set d [expr {abs($now_x - $x) + abs($now_y - $y)}]
    if {$d > $worst} {set worst $d}
    if {$d > 100000} {incr far}
}
puts "REPLAY pin diodes [llength $::pin_antennas], over 100 um: $far, farthest [expr {$worst/1000.0}] um"

# ==========================================================================
# pre_global_route.tcl : layer capacity and SRAM edge antennas
# ==========================================================================

# Layer capacity
# The lanes' logic below the delay-line array reaches channel 0 only past
# the columns' east ends and through the gap between them, and Metal5 is
# the only layer across the SRAMs. With 0.65, 0.5 and 0.15 on Metal2 to
# Metal5, 1,010 overflows stayed there, and 84 with 0.4, 0.3 and 0.15, so
# Metal3 to Metal5 keep less in reserve here.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# The tree builder gives its trunk nets double width and spacing. Global
# routing could not fit them past the delay-line columns (usage 200 where
# the capacity was 1), so every net is routed on the default rule.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ==========================================================================
# Gaps between SRAM rows
# ==========================================================================

# The soft blockages of the narrow channels let buffers in. Between two
# stacked delay-line SRAMs the gap is 10.45 um, and the SRAMs' obstructions
# leave its global-routing cells without Metal3 capacity, so a cell placed
# there can only be reached across a full cell row: in run p13, 44 repair
# and clock buffers there left 2 overflows (GRT-0116). Gaps under 15 um
# become hard blockages here, and the legalization at the end of this
# hook moves their cells out.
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

# ==========================================================================
# Scan enable
# ==========================================================================

# As after the tree (post_cts.tcl): scan_en is 0 in the functional mode,
# and the flow leaves it free only so that hold repair covers the shift
# paths. Its setup at the functional period is void and is set false for
# the repair on the global routes; sign-off times its paths to the 14,365
# scan-enable pins at the shift period in the shift mode
# (constraints/megrim_dbf_shift.sdc). Hold on these paths stays timed.
set_false_path -setup -from [get_ports scan_en]

# The flow's slew target holds for the repair on the global routes too
source $::env(PROJECT_DIR)/flow/repair_targets.tcl

# ==========================================================================
# SRAM edge antennas
# ==========================================================================

# The SRAM abstracts carry no antenna values, so check_antennas cannot see
# a net that crosses a macro edge. Every SRAM input gets a diode beside its
# pin, and every gate that an SRAM drives gets one beside it.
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
set ::pin_antennas {}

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
puts "SRAM edge antennas: $::antenna_count"

global_connect
detailed_placement
check_placement -verbose

# A diode serves only beside its pin. The pin's own row edge lies in the
# SRAM's halo, so legalization moves every diode to the nearest free site,
# 20 um on the median. Where the mouths of the delay-line channels are
# full it moves some much farther: in run c3 it moved the diode of
# g_lane[1]'s A_BIST_BM[2] 282 um, to the core's west edge under D0, and
# the global router stopped on its net (GRT-0183, heap underflow); c2's
# base had four diodes 255 to 281 um off, the flight's f4 none over 97 um.
# A diode moved more than 100 um goes back to the site nearest its pin and
# stays there while the cells around it are legalized again. Where none
# moved that far, this changes nothing.
set units     [$block getDbUnitsPerMicron]
set width     [$::antenna_master getWidth]
set held      {}
set occupied  {}
foreach record $::pin_antennas {
    lassign $record inst x y
    lassign [$inst getLocation] now_x now_y
    if {abs($now_x - $x) + abs($now_y - $y) <= 100 * $units} continue
    set row NULL
    set row_distance 1e12
    foreach candidate [$block getRows] {
        set box [$candidate getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        set distance [expr {abs([$box yMin] - $y)}]
        if {$distance < $row_distance} {
            set row $candidate
            set row_distance $distance
        }
    }
    if {$row eq "NULL"} {
        error "pre_global_route.tcl: no row near the pin of [$inst getName]"
    }
    set y [[$row getBBox] yMin]
    lassign [$row getOrigin] origin_x origin_y
    set site [[$row getSite] getWidth]
    set x [expr {$origin_x + (($x - $origin_x) / $site) * $site}]
    # Next to a diode already held on the row, not over it
    set clear 0
    while {!$clear} {
        set clear 1
        foreach span $occupied {
            lassign $span span_y span_x
            if {$span_y == $y && $x < $span_x + $width && $span_x < $x + $width} {
                set x [expr {$x + $site}]
                set clear 0
            }
        }
    }
    lappend occupied [list $y $x]
    puts [format "SRAM pin antenna %s back from %.2f %.2f to %.2f %.2f" [$inst getName] \
        [expr {$now_x / double($units)}] [expr {$now_y / double($units)}] \
        [expr {$x / double($units)}] [expr {$y / double($units)}]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
}
if {[llength $held] > 0} {
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
puts "SRAM pin antennas put back beside their pins: [llength $held]"

# ==========================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ==========================================================================

# Usage: openroad -exit -no_init scripts/check_floorplan.tcl
# with CHECK_ODB (placed database) and CHECK_CONFIG (flow settings) set.

set project [file normalize [file join [file dirname [info script]] ..]]

# Simple assignments of the flow settings, without make's expansions. An
# include of a file beside this one is read first.
proc read_settings {path} {
    set settings {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[regexp {^include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$} $line -> included]} {
            set settings [dict merge $settings [read_settings [file join [file dirname $path] $included]]]
        } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
    return $settings
}

set settings [read_settings $::env(CHECK_CONFIG)]
foreach name {KEEPOUT_AREA UTILIZATION_BAND MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set ::env($name) [dict get $settings $name]
}

source [file join $project flow macros.tcl]
source [file join $project flow pin_order.tcl]

read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set failures 0

proc fail {check message} {
    puts "FAIL $check: $message"
    incr ::failures
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}

proc rect_of {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set keepout [lmap value $::env(KEEPOUT_AREA) {expr {double($value)}}]
set core_box [rect_of $core]

# ==========================================================================
# Routing layers
# ==========================================================================

if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    fail layers "signal routing set to $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER), not Metal2-Metal5"
}

set top_signal [[$tech findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} continue
                if {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
                    fail layers "[$net getName] has grid on TopMetal2"
                    break
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set level [[$shape getTechLayer] getRoutingLevel]
        if {$level > $top_signal} {
            fail layers "[$net getName] is routed on [[$shape getTechLayer] getName]"
            break
        }
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail layers "pin [$bterm getName] is on $layer"
            }
        }
    }
}

# ==========================================================================
# Utilization
# ==========================================================================

# Standard-cell area over the core less the macros and the keep-out
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {([lindex $core_box 2] - [lindex $core_box 0]) * ([lindex $core_box 3] - [lindex $core_box 1])}]
set free_area [expr {$core_area - $macro_area - [overlap $keepout $core_box]}]
set utilization [expr {$cell_area / $free_area}]
lassign $::env(UTILIZATION_BAND) low high
puts [format "utilization %.3f (cells %.0f um2, free %.0f um2, band %s to %s)" \
    $utilization $cell_area $free_area $low $high]
if {$utilization < $low || $utilization > $high} {
    fail utilization [format "%.3f is outside %s to %s" $utilization $low $high]
}

# ==========================================================================
# Keep-out
# ==========================================================================

foreach inst [$block getInsts] {
    if {[overlap [rect_of [$inst getBBox]] $keepout] > 0} {
        fail keepout "cell [$inst getName] is in the keep-out"
    }
}

foreach row [$block getRows] {
    if {[overlap [rect_of [$row getBBox]] $keepout] > 0} {
        fail keepout "row [$row getName] is in the keep-out"
    }
}

foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[overlap [rect_of $sbox] $keepout] > 0} {
                fail keepout "grid of [$net getName] is in the keep-out at [rect_of $sbox]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        if {[overlap $box $keepout] > 0} {
            fail keepout "wire of [$net getName] is in the keep-out"
            break
        }
    }
}

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[overlap [rect_of $box] $keepout] > 0} {
                fail keepout "pin [$bterm getName] is in the keep-out"
            }
        }
    }
}

# ==========================================================================
# Pin sides
# ==========================================================================

set gaps [pin_gaps]
set die_box [rect_of $die]
set ordered {}

foreach group $pin_groups {
    lassign $group edge gap names
    lassign [dict get $gaps $gap] low high
    foreach pin [expand_pins $names] {
        lappend ordered $pin
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL" || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
            fail pins "$pin is not placed"
            continue
        }
        set box [rect_of [[lindex [$bterm getBPins] 0] getBBox]]
        lassign $box x0 y0 x1 y1
        switch $edge {
            west  { set on_edge [expr {$x0 == [lindex $die_box 0]}]; set along [expr {($y0 + $y1) / 2}] }
            east  { set on_edge [expr {$x1 == [lindex $die_box 2]}]; set along [expr {($y0 + $y1) / 2}] }
            south { set on_edge [expr {$y0 == [lindex $die_box 1]}]; set along [expr {($x0 + $x1) / 2}] }
            north { set on_edge [expr {$y1 == [lindex $die_box 3]}]; set along [expr {($x0 + $x1) / 2}] }
        }
        if {!$on_edge || $along < $low || $along > $high} {
            fail pins "$pin at $box is off the $edge edge stretch $gap ($low to $high)"
        }
    }
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $ordered} {
        fail pins "[$bterm getName] is not in the pin order"
    }
}

# ==========================================================================
# Macros
# ==========================================================================

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[$inst getOrient] ni {R0 MX}} {
        fail macros "[$inst getName] is in orientation [$inst getOrient]"
    }
    if {![$inst isFixed]} {
        fail macros "[$inst getName] is not fixed"
    }
    if {[overlap [rect_of [$inst getBBox]] $core_box] < [expr {[um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] - 1e-3}]} {
        fail macros "[$inst getName] is not inside the core"
    }
}

# A revision built in another's floorplan keeps its macros where they
# are there (CHECK_REFERENCE, that revision's database)
if {[info exists ::env(CHECK_REFERENCE)] && $::env(CHECK_REFERENCE) ne ""} {
    set reference [odb::dbDatabase_create]
    odb::read_db $reference $::env(CHECK_REFERENCE)
    set placed {}
    foreach inst [[[$reference getChip] getBlock] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            dict set placed [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        }
    }
    set compared 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set here [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {![dict exists $placed [$inst getName]]} {
            fail macros "[$inst getName] is not in the reference"
        } elseif {[dict get $placed [$inst getName]] ne $here} {
            fail macros "[$inst getName] is at $here, in the reference at [dict get $placed [$inst getName]]"
        }
        incr compared
    }
    if {$compared != [dict size $placed]} {
        fail macros "$compared macros against [dict size $placed] in the reference"
    }
    puts "macros: $compared placed as in [file tail $::env(CHECK_REFERENCE)]"
}

# ==========================================================================
# Region density
# ==========================================================================

# Every cell whose centre lies in a region counts, group member or not.
set maximum_density 0.60
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [rect_of [$inst getBBox]]
    }
}

foreach region [$block getRegions] {
    set boxes [lmap box [$region getBoundaries] {rect_of $box}]
    set area 0.0
    foreach box $boxes {
        set area [expr {$area + [overlap $box $box]}]
        foreach macro $blocks {
            set area [expr {$area - [overlap $box $macro]}]
        }
    }
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        lassign [rect_of [$inst getBBox]] x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
        foreach box $boxes {
            lassign $box u0 v0 u1 v1
            if {$x >= $u0 && $x < $u1 && $y >= $v0 && $y < $v1} {
                set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
                break
            }
        }
    }
    set density [expr {$area > 0 ? $used / $area : 1.0}]
    puts [format "region %s density %.3f" [$region getName] $density]
    if {$density > $maximum_density} {
        fail regions [format "%s is at %.3f, above %.2f" [$region getName] $density $maximum_density]
    }
}

# ==========================================================================
# Scan chains
# ==========================================================================

# Chains 0 to 7 on clk and 8 on pclk, each from its scan_in to its
# scan_out through buffers only, never ending on a synchronizer's first
# stage, and together holding every scan flip-flop once.

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver $pin
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Scan inputs and output ports reached from a net through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        # A functional output port on the same net is not part of the chain
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $iterm
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] && $pin eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chained 0
for {set chain 0} {$chain < 9} {incr chain} {
    set clock [expr {$chain < 8 ? "clk" : "pclk"}]
    set net   [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
        if {[llength $loads] != 1} {
            fail chains "chain $chain breaks after [expr {$last eq {} ? {scan_in} : $last}] ([llength $loads] scan loads)"
            break
        }
        set load [lindex $loads 0]
        if {[string match *dbBTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                fail chains "chain $chain ends at [$load getName]"
            }
            if {[regexp {\.stage1\M} $last]} {
                fail chains "chain $chain ends on synchronizer stage $last"
            }
            break
        }
        set inst [$load getInst]
        if {[clock_source [$inst findITerm CLK]] ne $clock} {
            fail chains "chain $chain holds [$inst getName] of another clock"
        }
        set last [$inst getName]
        set net [[$inst findITerm Q] getNet]
        if {[incr length] > $scan_flops} {
            fail chains "chain $chain loops"
            break
        }
    }
    puts "chain $chain ($clock): $length flip-flops"
    incr chained $length
}
if {$chained != $scan_flops} {
    fail chains "$chained of $scan_flops scan flip-flops are on a chain"
}

# ==========================================================================
# Verdict
# ==========================================================================

if {$failures > 0} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"

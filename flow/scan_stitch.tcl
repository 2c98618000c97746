# ==========================================================================
# scan_stitch.tcl : scan chains stitched by location
# ==========================================================================

# Chains 0 to 7 take the flip-flops of clk and chain 8 those of pclk, so no
# chain crosses a clock domain. Each domain is walked in serpentine bands
# and cut into equal chains.

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]

set core_chains 8
set band        [expr {round(40.0 * $units)}]
set ::scan_buffer [$db findMaster sg13g2_buf_2]

# Clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq "NULL"} {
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

# Net on an output pin, made if the pin is open
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Buffer placed at a point, between two nets
proc insert_buffer {name x y from to} {
    set inst [odb::dbInst_create [ord::get_db_block] $::scan_buffer $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $from
    [$inst findITerm X] connect $to
    return $inst
}

# Flip-flops in serpentine order, from {row along inst} entries
proc serpentine {entries} {
    set sorted [lsort -command {apply {{a b} {
        set by_row [expr {[lindex $a 0] - [lindex $b 0]}]
        expr {$by_row != 0 ? $by_row : [lindex $a 1] - [lindex $b 1]}
    }}} $entries]
    return [lmap entry $sorted {lindex $entry 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# ==========================================================================
# Flip-flops by domain and place
# ==========================================================================

set domains {clk {} pclk {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "scan flip-flop [$inst getName] is clocked from '$clock'"
    }
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $clock [list $row $along $inst]
}

set chains {}
set ordered [serpentine [dict get $domains clk]]
set count [llength $ordered]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [lrange $ordered $first $last]
}
lappend chains [serpentine [dict get $domains pclk]]

# No chain may end on the first stage of a synchronizer, which the
# crossing check would take for a second path into the other domain.
set chains [lmap members $chains {
    set end [expr {[llength $members] - 1}]
    while {$end >= 0 && [regexp {\.stage1\M} [[lindex $members $end] getName]]} {
        incr end -1
    }
    if {$end < 0} {
        error "a chain holds only synchronizer stages"
    }
    concat [lreplace $members $end $end] [list [lindex $members $end]]
}]

# ==========================================================================
# Stitching
# ==========================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    # Chain input, buffered at its pin
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$in_term getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $in_net
    }
    set head   [odb::dbNet_create $block "scan_head_$chain"]
    set pin_box [[lindex [$in_term getBPins] 0] getBBox]
    insert_buffer "scan_in_buffer_$chain" [$pin_box xMin] [expr {[$pin_box yMax] + round(20 * $units)}] $in_net $head
    [[lindex $flops 0] findITerm SCD] connect $head

    # Flip-flop to flip-flop
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set previous [lindex $flops [expr {$k - 1}]]
        set net [output_net [$previous findITerm Q] "scan_link_${chain}_$k"]
        [[lindex $flops $k] findITerm SCD] connect $net
    }
    set tail [output_net [[lindex $flops end] findITerm Q] "scan_tail_$chain"]

    # Chain output: the RTL's tie-low driver goes, through the port buffer
    # if placement has added one.
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_term getNet]
    set driver   [driver_of $out_net]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        set target  [[$driver getInst] findITerm A]
        set tie_net [$target getNet]
    } else {
        set target  NULL
        set tie_net $out_net
    }
    set tie [driver_of $tie_net]
    if {$tie eq "NULL" || [[[$tie getInst] getMaster] getName] ne "sg13g2_tielo"} {
        error "scan_out\[$chain\] is not tied low in the netlist"
    }
    odb::dbInst_destroy [$tie getInst]
    if {$target ne "NULL"} {
        $target connect $tail
        if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    } else {
        set pin_box [[lindex [$out_term getBPins] 0] getBBox]
        insert_buffer "scan_out_buffer_$chain" [$pin_box xMin] [expr {[$pin_box yMax] + round(20 * $units)}] $tail $out_net
    }

    set clock [expr {$chain < $core_chains ? "clk" : "pclk"}]
    puts $report [format "chain %d  %-4s  %5d flip-flops  first %s  last %s" $chain $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report

puts "Scan chains stitched: [lmap flops $chains {llength $flops}]"

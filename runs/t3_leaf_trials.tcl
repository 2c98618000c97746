# ==========================================================================
# t3_leaf_trials.tcl : run t3, changes of the clock tree's leaf level on a
# copy of the base's tree-stage database (not part of the flow;
# runs/t3_clock_leaves.rst)
# ==========================================================================
# Environment: ODB (4_cts.odb), VARIANT, a string of letters run in this
# order:
#   S  every leaf buffer of up to LEAF_MAX sinks to LEAF_CELL
#   A  the leaves of slow parents (leaf input slew over SLEW_LIMIT) to
#      SLOW_CELL
#   B  a repeater for the far half of each slow parent's loads
#   C  a clone of each slow parent's driver, fed from the grandparent net,
#      for the far half of its loads, in CLONE_ROUNDS rounds
#   P  delay buffers (PAD_CELL) on the leaves more than WINDOW below the
#      TOP_QUANTILE of the leaf arrivals, in PAD_ROUNDS rounds
# Each step prints the spread of the clk sinks and the worst register clock
# pin slew (late, slow corner, placement estimate).

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
read_sdc [file rootname $::env(ODB)].sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set slew_limit $::env(SLEW_LIMIT)
set variant $::env(VARIANT)

proc clock_sinks {} {
    set pins {}
    foreach clock {clk} {
        foreach pin [all_registers -clock $clock -clock_pins] { lappend pins $pin }
    }
    return $pins
}
proc leaf_table {} {
    set leaves {}
    foreach pin [clock_sinks] {
        set a [get_property $pin arrival_max_rise]
        if {![string is double -strict $a] || abs($a) > 1e6} continue
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $a
    }
    return $leaves
}
proc summary {label} {
    set all {}
    set ws 0
    foreach pin [clock_sinks] {
        set a [get_property $pin arrival_max_rise]
        if {![string is double -strict $a] || abs($a) > 1e6} continue
        lappend all $a
        set sl [get_property $pin slew_max]; if {$sl > $ws} {set ws $sl}
    }
    set s [lsort -real $all]
    set n [llength $s]
    puts [format "%s: sinks %d min %.3f p1 %.3f p99 %.3f max %.3f spread %.3f pin slew %.3f" $label $n [lindex $s 0] [lindex $s [expr {$n/100}]] [lindex $s [expr {$n-$n/100}]] [lindex $s end] [expr {[lindex $s end]-[lindex $s 0]}] $ws]
}
proc driver_inst {net} {
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }
    return NULL
}
summary before

# The loads of a net, {iterm distance x y} sorted by distance from its
# driver, from the load at the middle on (all of them with start 0)
proc far_half {net drv {start half}} {
    lassign [$drv getLocation] dx dy
    set loads {}
    foreach it [$net getITerms] {
        if {![$it isInputSignal]} continue
        lassign [[$it getInst] getLocation] x y
        lappend loads [list $it [expr {abs($x-$dx)+abs($y-$dy)}] $x $y]
    }
    set loads [lsort -real -index 1 $loads]
    if {$start eq "half"} { set start [expr {[llength $loads]/2}] }
    return [lrange $loads $start end]
}

proc slow_parents {} {
    global block slew_limit
    set bad {}
    dict for {net arr} [leaf_table] {
        set inst [driver_inst [$block findNet $net]]
        if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/A] slew_max]
        if {$slew > $slew_limit} { dict set bad [[[$inst findITerm A] getNet] getName] 1 }
    }
    return [dict keys $bad]
}

if {[string match *S* $variant]} {
    # every leaf buffer to the drive given by LEAF_CELL
    set m [[ord::get_db] findMaster $::env(LEAF_CELL)]
    set n 0
    dict for {net arr} [leaf_table] {
        set inst [driver_inst [$block findNet $net]]
        if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
        if {[[$inst getMaster] getName] eq "sg13g2_buf_16" && [llength $arr] <= $::env(LEAF_MAX)} { $inst swapMaster $m; incr n }
    }
    puts "S: leaves to $::env(LEAF_CELL): $n"
    estimate_parasitics -placement
    summary S
}
if {[string match *A* $variant]} {
    # leaf buffers on those parents to drive 8
    set m8 [[ord::get_db] findMaster $::env(SLOW_CELL)]
    set n 0
    foreach p [slow_parents] {
        foreach it [[$block findNet $p] getITerms] {
            if {![$it isInputSignal]} continue
            set inst [$it getInst]
            if {[[$inst getMaster] getName] in {sg13g2_buf_16 sg13g2_buf_8}} { $inst swapMaster $m8; incr n }
        }
    }
    puts "A: leaves to buf_8: $n"
    estimate_parasitics -placement
    summary A
}
if {[string match *B* $variant]} {
    # split each slow parent: the loads farther than half the span from the driver get a repeater at their centre
    set n 0
    foreach p [slow_parents] {
        set net [$block findNet $p]
        set drv [driver_inst $net]
        set far [far_half $net $drv]
        if {[llength $far] == 0} continue
        set pins {}; set sx 0; set sy 0
        foreach l $far { lassign $l it d x y; lappend pins [get_pins [[$it getInst] getName]/[[$it getMTerm] getName]]; set sx [expr {$sx+$x}]; set sy [expr {$sy+$y}] }
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -buffer_name leaf_repeater -net_name leaf_repeater_net
        set new [driver_inst [[lindex $far 0 0] getNet]]
        $new setLocation [expr {int($sx/[llength $far])}] [expr {int($sy/[llength $far])}]
        incr n
    }
    puts "B: repeaters: $n"
    detailed_placement
    estimate_parasitics -placement
    summary B
}
set clones 0
if {[string match *C* $variant]} {
    for {set round 0} {$round < $::env(CLONE_ROUNDS)} {incr round} {
        set parents [slow_parents]
        set made 0
        foreach p $parents {
            set net [$block findNet $p]
            set drv [driver_inst $net]
            if {$drv eq "NULL" || [$drv findITerm A] eq "NULL"} continue
            set grand [[$drv findITerm A] getNet]
            if {[llength [lsearch -all -inline -not [lmap it [$grand getITerms] {$it isInputSignal}] 0]] >= 8} continue
            if {[llength [far_half $net $drv 0]] < 2} continue
            set far [far_half $net $drv]
            set sx 0; set sy 0
            foreach l $far { set sx [expr {$sx+[lindex $l 2]}]; set sy [expr {$sy+[lindex $l 3]}] }
            set clone [odb::dbInst_create $block [$drv getMaster] leaf_parent_clone_$clones]
            $clone setLocation [expr {int($sx/[llength $far])}] [expr {int($sy/[llength $far])}]
            $clone setPlacementStatus PLACED
            set cnet [odb::dbNet_create $block leaf_parent_clone_net_$clones]
            $cnet setSigType CLOCK
            [$clone findITerm A] connect $grand
            [$clone findITerm X] connect $cnet
            foreach l $far { [lindex $l 0] disconnect; [lindex $l 0] connect $cnet }
            incr clones; incr made
        }
        detailed_placement
        estimate_parasitics -placement
        summary "C$round ($made clones)"
    }
}

set pads 0
if {[string match *P* $variant]} {
    for {set round 0} {$round < $::env(PAD_ROUNDS)} {incr round} {
        set means {}
        dict for {net arr} [leaf_table] { dict set means $net [expr {[tcl::mathop::+ {*}$arr]/[llength $arr]}] }
        set sorted [lsort -real [dict values $means]]
        set hi [lindex $sorted [expr {int([llength $sorted] * $::env(TOP_QUANTILE))}]]
        set low [expr {$hi - $::env(WINDOW)}]
        set n 0; set leaves 0
        dict for {net mean} $means {
            if {$mean >= $low} continue
            set inst [driver_inst [$block findNet $net]]
            if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
            set count [expr {max(1, int(($low - $mean) / 0.1 + 0.5))}]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $::env(PAD_CELL) -load_pins [get_pins [$inst getName]/A] -buffer_name leaf_delay -net_name leaf_delay_net
                incr n
            }
            incr leaves
        }
        incr pads $n
        detailed_placement
        estimate_parasitics -placement
        summary [format "P%d (hi %.3f low %.3f, %d leaves, %d buffers)" $round $hi $low $leaves $n]
    }
}
puts "clones $clones pads $pads"
set late {}
dict for {net arr} [leaf_table] { lappend late [list $net [tcl::mathfunc::max {*}$arr] [llength $arr]] }
foreach l [lrange [lsort -real -decreasing -index 1 $late] 0 14] { puts "late $l" }

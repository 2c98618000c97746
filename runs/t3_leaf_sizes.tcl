# ==========================================================================
# t3_leaf_sizes.tcl : run t3, leaf-buffer trials on a copy of the base's
# tree-stage database (not part of the flow; runs/t3_clock_leaves.rst)
# ==========================================================================
# Environment: ODB (4_cts.odb), VARIANT (letters: S sizes every leaf to
# LEAF_CELL up to LEAF_MAX sinks, A sizes the leaves of slow parents to
# SLOW_CELL, B splits slow parents with a repeater, P pads early leaves by
# WINDOW), and the other variables named below.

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
set variant $::env(VARIANT)
set slew_limit 0.25

proc leaf_table {} {
    set leaves {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set a [get_property $pin arrival_max_rise]
        if {![string is double -strict $a] || abs($a) > 1e6} continue
        dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $a
    }
    return $leaves
}
proc summary {label} {
    set all {}
    foreach pin [all_registers -clock clk -clock_pins] {
        set a [get_property $pin arrival_max_rise]
        if {![string is double -strict $a] || abs($a) > 1e6} continue
        lappend all $a
    }
    set s [lsort -real $all]
    set n [llength $s]
    puts [format "%s: sinks %d min %.3f p1 %.3f p99 %.3f max %.3f spread %.3f" $label $n [lindex $s 0] [lindex $s [expr {$n/100}]] [lindex $s [expr {$n-$n/100}]] [lindex $s end] [expr {[lindex $s end]-[lindex $s 0]}]]
}
proc driver_inst {net} {
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }
    return NULL
}
summary before

# Parents whose leaf buffers see a slow input
set bad {}
dict for {net arr} [leaf_table] {
    set inst [driver_inst [$block findNet $net]]
    if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
    set slew [get_property [get_pins [$inst getName]/A] slew_max]
    if {$slew > $slew_limit} { dict set bad [[[$inst findITerm A] getNet] getName] 1 }
}
puts "parents over $slew_limit ns: [dict size $bad]"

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
    set bad {}
    set worst 0
    dict for {net arr} [leaf_table] {
        set inst [driver_inst [$block findNet $net]]
        if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
        set slew [get_property [get_pins [$inst getName]/A] slew_max]
        if {$slew > $worst} {set worst $slew}
        if {$slew > $slew_limit} { dict set bad [[[$inst findITerm A] getNet] getName] 1 }
    }
    puts "S: parents over $slew_limit ns: [dict size $bad], worst leaf input slew $worst"
    set ws 0
    foreach pin [all_registers -clock clk -clock_pins] { set sl [get_property $pin slew_max]; if {[string is double -strict $sl] && $sl > $ws} {set ws $sl} }
    puts "S: worst register clock pin slew $ws"
}
if {[string match *A* $variant]} {
    # leaf buffers on those parents to drive 8
    set m8 [[ord::get_db] findMaster $::env(SLOW_CELL)]
    set n 0
    foreach p [dict keys $bad] {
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
    foreach p [dict keys $bad] {
        set net [$block findNet $p]
        set drv [driver_inst $net]
        lassign [$drv getLocation] dx dy
        set loads {}
        foreach it [$net getITerms] {
            if {![$it isInputSignal]} continue
            lassign [[$it getInst] getLocation] x y
            lappend loads [list $it [expr {abs($x-$dx)+abs($y-$dy)}] $x $y]
        }
        set loads [lsort -real -index 1 $loads]
        set far [lrange $loads [expr {[llength $loads]/2}] end]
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
if {[string match *P* $variant]} {
    # pad early leaves
    for {set round 0} {$round < 2} {incr round} {
        set table [leaf_table]
        set means {}
        dict for {net arr} $table { dict set means $net [expr {[tcl::mathop::+ {*}$arr]/[llength $arr]}] }
        set sorted [lsort -real [dict values $means]]
        set hi [lindex $sorted end]
        set low [expr {$hi - $::env(WINDOW)}]
        set n 0; set leaves 0
        dict for {net mean} $means {
            if {$mean >= $low} continue
            set inst [driver_inst [$block findNet $net]]
            if {$inst eq "NULL" || [$inst findITerm A] eq "NULL"} continue
            set count [expr {max(1, int(round(($low - $mean + 0.05) / 0.1)))}]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins [$inst getName]/A] -buffer_name leaf_delay -net_name leaf_delay_net
                incr n
            }
            incr leaves
        }
        puts "P round $round: hi $hi low $low leaves $leaves buffers $n"
        detailed_placement
        estimate_parasitics -placement
        summary "P$round"
    }
}

# ==========================================================================
# eco_clock.tcl : clock slew at register clock pins, repaired on the routes
# ==========================================================================

# Sign-off limits the slew at every register clock pin to 150 ps at the
# typical corner. The tree leaves some registers on its upper nets, whose
# routes run several hundred um (p13: memory_enable[3] on a 0.35 pF net
# of the clk_regs branch, 0.282 ns at the typical corner), and some on
# long leaf nets. The ECO reads the slow and fast corners only; at the
# slow corner these pins read 1.17 to 1.37 times their typical slew on
# p13's routes (build/exp/clk13), so a slow-corner target of 0.150 ns
# holds them near 0.12 ns typical. Each such pin, or each group of them
# within the radius on one net, gets a buffer of its own beside it. The
# pin then arrives one buffer later, which the hold repair after it sees.
# Register clock pins over the target, as {net {pin x y} ...} by net
proc late_clock_sinks {target} {
    set block [ord::get_db_block]
    set late {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential]} continue
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {$pin eq "" || [llength [get_property $pin clocks]] == 0} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $target} continue
        lassign [$iterm getAvgXY] ok x y
        dict lappend late [[$iterm getNet] getName] [list $pin $x $y]
    }
    return $late
}

proc repair_clock_sink_slew {target cell radius prefix} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set late [late_clock_sinks $target]
    set inserted 0
    set moved 0
    dict for {net sinks} $late {
        set open $sinks
        while {[llength $open] > 0} {
            lassign [lindex $open 0] seed x0 y0
            set group {}
            set rest {}
            foreach sink $open {
                lassign $sink pin x y
                if {abs($x - $x0) + abs($y - $y0) <= $radius * $units} {
                    lappend group $sink
                } else {
                    lappend rest $sink
                }
            }
            set n [llength $group]
            set location [list [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 1}]] / double($n) / $units}] \
                               [expr {[tcl::mathop::+ {*}[lmap s $group {lindex $s 2}]] / double($n) / $units}]]
            set name ${prefix}clkbuf_$inserted
            insert_buffer -buffer_cell $cell -net $net -load_pins [lmap s $group {lindex $s 0}] \
                -location $location -buffer_name $name -net_name ${name}_net
            puts [format "eco: %s at (%.0f, %.0f) um takes %d clock pins off %s" $name {*}$location $n $net]
            incr inserted
            incr moved $n
            set open $rest
        }
    }
    puts [format "eco: %d clock buffers for %d register clock pins over %.3f ns" $inserted $moved $target]
    return $inserted
}

# ==========================================================================
# clock_report.tcl : clock sinks, insertion delay and skew
# ==========================================================================

# Usage: openroad -exit -no_init -threads 2 scripts/clock_report.tcl
# with CHECK_ODB set (a database with the clock tree). CHECK_SDC defaults
# to the flow's SDC beside it, and CHECK_SPEF replaces the placement
# estimate of the parasitics.

# ==========================================================================
# Limits
# ==========================================================================

# Clock  skew (ns)  insertion delay (ns)
set limits {
    clk   0.30  4.0
    pclk  0.30  4.0
}

# ==========================================================================
# Libraries and database
# ==========================================================================

proc give_up {message} {
    puts "clock_report: fail ($message)"
    exit 1
}

foreach name {CHECK_ODB PDK_ROOT FLOW_HOME} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}

set odb_file $::env(CHECK_ODB)
set sdc_file [file rootname $odb_file].sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc_file $::env(CHECK_SDC)
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set liberty_files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    lappend liberty_files $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

foreach path [list {*}$liberty_files $odb_file $sdc_file] {
    if {![file readable $path]} {
        give_up "cannot read $path"
    }
}

# The kit's clock gates are the cells marked as integrated clock gating
# cells. Their clock pin is a latch clock, so the trace walks through them
# rather than counting them as sinks.
set gate_cells {}
foreach path $liberty_files {
    read_liberty $path
    set file [open $path]
    set text [read $file]
    close $file
    foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?clock_gating_integrated_cell} $text] {
        lappend gate_cells $cell
    }
}

if {[catch {read_db $odb_file} message]} {
    give_up "read_db: $message"
}
if {[catch {read_sdc $sdc_file} message]} {
    give_up "read_sdc: $message"
}

set_propagated_clock [all_clocks]

# ==========================================================================
# Parasitics
# ==========================================================================

if {[info exists ::env(CHECK_SPEF)]} {
    if {[catch {read_spef $::env(CHECK_SPEF)} message]} {
        give_up "read_spef: $message"
    }
    set parasitics "SPEF $::env(CHECK_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

puts "database    $odb_file"
puts "constraints $sdc_file"
puts "parasitics  $parasitics"
puts "arrivals    late, slow corner, with the constraints' derating"

# ==========================================================================
# Clock network trace
# ==========================================================================

# Sinks by kind, their inversion, the clock gate whose branch each hangs
# on, and loads that are neither tree nor sink
proc trace_clock {clock} {
    set sinks    {register {} sram {}}
    set inverted {}
    set branch   {}
    set stray    {}
    set drivers  {}
    foreach source [get_property $clock sources] {
        lappend drivers [list $source 0 ungated]
    }
    set seen {}

    while {[llength $drivers] > 0} {
        set drivers [lassign $drivers entry]
        lassign $entry driver parity gate
        foreach load [get_fanout -from $driver -pin_levels 1] {
            if {$load eq $driver || [dict exists $seen $load]} {
                continue
            }
            dict set seen $load 1
            if {[get_property $load direction] ne "input"} {
                continue
            }
            set instance  [get_cells -of_objects $load]
            set cell      [get_lib_cells -quiet -of_objects $instance]
            set cell_name [get_property $instance ref_name]

            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]
                                || $cell_name in $::gate_cells)} {
                set flip [expr {$parity ^ [get_property $cell is_inverter]}]
                set below [expr {$cell_name in $::gate_cells ? [get_full_name $instance] : $gate}]
                foreach output [get_pins -of_objects $instance -filter "direction == output"] {
                    lappend drivers [list $output $flip $below]
                }
            } elseif {[get_property $load is_register_clock]} {
                set kind [expr {$cell ne "" && [get_property $cell is_memory] ? "sram" : "register"}]
                dict lappend sinks $kind $load
                dict set inverted $load $parity
                dict set branch $load $gate
            } else {
                lappend stray $load
            }
        }
    }
    return [dict create sinks $sinks inverted $inverted branch $branch stray $stray]
}

# Latency of a sink, from the clock edge that reaches it as a rising edge
proc sink_latency {pin inverted edges} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        return ""
    }
    return [expr {$arrival - [lindex $edges $inverted]}]
}

proc spread_line {label latencies} {
    if {[llength $latencies] == 0} {
        return [format "  %-24s %6d" $label 0]
    }
    set sorted [lsort -real $latencies]
    set total 0.0
    foreach value $sorted {
        set total [expr {$total + $value}]
    }
    set low  [lindex $sorted 0]
    set high [lindex $sorted end]
    return [format "  %-24s %6d %8.3f %8.3f %8.3f %8.3f" $label [llength $sorted] \
                $low [expr {$total / [llength $sorted]}] $high [expr {$high - $low}]]
}

# ==========================================================================
# Report per clock
# ==========================================================================

set failures {}

foreach {name skew_limit insertion_limit} $limits {
    puts ""
    puts "Clock $name"

    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        lappend failures "$name is not defined in $sdc_file"
        continue
    }
    set waveform [lmap edge [$clock waveform] {expr {$edge * 1e9}}]

    set trace [trace_clock $clock]
    set latency {register {} sram {}}
    set missing {}
    set named {}
    set branches {}
    foreach kind {register sram} {
        foreach pin [dict get $trace sinks $kind] {
            set value [sink_latency $pin [dict get $trace inverted $pin] $waveform]
            if {$value eq ""} {
                lappend missing [get_full_name $pin]
                continue
            }
            dict lappend latency $kind $value
            dict lappend branches [dict get $trace branch $pin] $value
            lappend named [list [get_full_name $pin] $value]
        }
    }
    set all [concat [dict get $latency register] [dict get $latency sram]]

    puts [format "  %-24s %6s %8s %8s %8s %8s" sinks count min mean max spread]
    puts [spread_line registers [dict get $latency register]]
    puts [spread_line SRAM      [dict get $latency sram]]
    puts [spread_line all       $all]
    if {[dict size $branches] > 1} {
        puts "  by clock gate"
        foreach gate [lsort [dict keys $branches]] {
            puts [spread_line $gate [dict get $branches $gate]]
        }
    }

    set by_arrival [lsort -real -index 1 $named]
    puts "  earliest sinks"
    foreach item [lrange $by_arrival 0 4] {
        puts [format "    %8.3f  %s" [lindex $item 1] [lindex $item 0]]
    }
    puts "  latest sinks"
    foreach item [lreverse [lrange $by_arrival end-4 end]] {
        puts [format "    %8.3f  %s" [lindex $item 1] [lindex $item 0]]
    }

    if {[llength $missing] > 0} {
        puts "  sinks without a propagated arrival: [llength $missing]"
        foreach pin [lrange $missing 0 4] {
            puts "    $pin"
        }
    }

    set stray [dict get $trace stray]
    if {[llength $stray] > 0} {
        puts "  loads that are neither a tree cell nor a sink: [llength $stray]"
        foreach pin [lrange $stray 0 4] {
            puts "    [get_full_name $pin] ([get_property [get_cells -of_objects $pin] ref_name])"
        }
    }

    # Cross-check of the trace
    set traced {}
    foreach pin [concat {*}[dict values [dict get $trace sinks]]] {
        dict set traced [get_full_name $pin] 1
    }
    set unreached {}
    foreach pin [all_registers -clock $name -clock_pins] {
        if {![dict exists $traced [get_full_name $pin]]} {
            lappend unreached [get_full_name $pin]
        }
    }

    # Limits
    if {[dict size $traced] == 0} {
        lappend failures "$name has no sinks"
        continue
    }
    if {[llength $missing] > 0} {
        lappend failures "$name has [llength $missing] sinks without a propagated arrival, first [lindex $missing 0]"
    }
    if {[llength $unreached] > 0} {
        lappend failures "$name has [llength $unreached] register clock pins that the trace did not reach, first [lindex $unreached 0]"
    }
    if {[llength $all] == 0} {
        continue
    }
    set sorted [lsort -real $all]
    set skew [expr {[lindex $sorted end] - [lindex $sorted 0]}]
    set insertion [lindex $sorted end]
    if {$skew > $skew_limit} {
        lappend failures [format "%s skew %.3f ns over %.2f ns" $name $skew $skew_limit]
    }
    if {$insertion > $insertion_limit} {
        lappend failures [format "%s insertion delay %.3f ns over %.2f ns" $name $insertion $insertion_limit]
    }
}

# ==========================================================================
# Tool skew, for comparison only
# ==========================================================================

# The -clocks option of this build's report_clock_skew stops on an unset
# variable, so every clock is reported at once. Its skew pairs late launch
# with early capture and counts clock gate pins, so it reads far above the
# spread of the sinks.
puts ""
puts "report_clock_skew (setup), for comparison only"
report_clock_skew -setup

# ==========================================================================
# Verdict
# ==========================================================================

puts ""
foreach reason $failures {
    puts "clock_report: fail $reason"
}
if {[llength $failures] > 0} {
    puts "clock_report: fail"
    exit 1
}
puts "clock_report: pass"

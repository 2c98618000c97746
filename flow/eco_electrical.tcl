# ==========================================================================
# eco_electrical.tcl : drivers sized up to the kit's slew and load limits
# ==========================================================================

# The timing rounds size for slack only, and a pin can stay over its
# Liberty slew or load limit (p13's routes after two rounds: a delay-line
# SRAM's A_DIN[1] at 0.649 ns against 0.595, and a synthesis-bank gate on
# 305 fF against 300). The driver of each such pin is replaced by the next
# drive strength of its own function, until the pin meets its limit. A
# load pin over its slew limit whose driver has no larger cell, such as a
# hold delay cell, gets a buffer of its own beside it. The routed
# parasitics stay on every net that keeps its pins.

# Pins over a limit, as reported by the timer: {section pin ...}
proc over_limit_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    set section ""
    foreach line [split $text "\n"] {
        if {[regexp {^max slew} $line]} {
            set section slew
        } elseif {[regexp {^max capacitance} $line]} {
            set section capacitance
        } elseif {[regexp {^max fanout} $line]} {
            set section ""
        } elseif {$section ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} {
            lappend pins $section $name
        }
    }
    return $pins
}

# The next larger cell of a cell's function, or "" at the largest
proc next_drive {cell_name} {
    if {![regexp {^(.*)_(\d+)$} $cell_name -> family drive]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib_cell [get_lib_cells -quiet */${family}_*] {
        set name [get_name $lib_cell]
        if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" $name -> size]} continue
        if {$size <= $drive} continue
        set excluded 0
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} { set excluded 1 }
        }
        if {$excluded} continue
        if {$best eq "" || $size < $best_drive} {
            set best $name
            set best_drive $size
        }
    }
    return $best
}

set ::eco_slew_buffers 0

proc size_over_limits {passes} {
    set resized 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set drivers {}
        foreach {section name} [over_limit_pins] {
            set pin [get_pins -quiet $name]
            if {$pin eq ""} {
                puts "eco: $name over its $section limit is not a pin of a cell"
                continue
            }
            set load ""
            if {[get_property $pin direction] ne "output"} {
                set load $pin
                set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
            }
            foreach driver $pin {
                dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $load
            }
        }
        if {[dict size $drivers] == 0} break
        set changed 0
        foreach inst_name [dict keys $drivers] {
            set inst [get_cells $inst_name]
            set cell [get_property $inst ref_name]
            set larger [next_drive $cell]
            if {$larger eq ""} {
                foreach load [lsort -unique [dict get $drivers $inst_name]] {
                    if {$load eq ""} continue
                    lassign [[sta::sta_to_db_pin $load] getAvgXY] ok x y
                    set units [[ord::get_db_block] getDbUnitsPerMicron]
                    set name eco_slewbuf_$::eco_slew_buffers
                    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $load \
                        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                        -buffer_name $name -net_name ${name}_net
                    puts "eco: $name beside [get_full_name $load], whose driver $inst_name ($cell) has no larger drive"
                    incr ::eco_slew_buffers
                    incr changed
                }
                continue
            }
            replace_cell $inst $larger
            puts "eco: $inst_name $cell -> $larger"
            incr changed
        }
        incr resized $changed
        if {$changed == 0} break
    }
    set left [expr {[llength [over_limit_pins]] / 2}]
    puts "eco: $resized drivers sized up or buffered for the slew and load limits, $left pins still over"
    return $left
}

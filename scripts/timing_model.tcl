# ==========================================================================
# timing_model.tcl : Liberty timing model of the finished block, one corner
# ==========================================================================

# Usage: openroad -exit -no_init scripts/timing_model.tcl, with
#   MODEL_ODB     the finished database (6_final.odb)
#   MODEL_CORNER  slow, typ or fast
#   MODEL_SPEF    its parasitics for that corner: 6_final.spef at typ, and
#                 at slow and fast the copy whose C_UNIT carries the
#                 corner's scale of flow/layer_rc.tcl, as sign-off reads it
#   MODEL_LIBS    the Liberty files of the corner, cells and SRAMs
#   MODEL_OUT     the model to write
#   PROJECT_DIR   the project's root
#   MODEL_CLOCK_DRIVERS  optional; 1 keeps the constraints' driving cell on
#                 the clock ports, so that the check below can be seen to
#                 fail
#
# One corner is loaded in each session: with several corners loaded, the
# fast model takes the slow corner's clock-to-output.
#
# The model is written in the functional mode as sign-off reads it
# (constraints/megrim_dbf_func.sdc, with test_mode and scan_en held at 0),
# with the tree built, clocks propagated and no source latency.
#
# The constraints give every input the driving cell that stands for the
# chip's drivers. On the clock ports that driver is not the chip's: the
# chip's own clock tree drives clk and pclk, and write_timing_model counts
# the clock port's driving cell into every arc of the model (0.18 ns of
# the base's clock-to-output at the slow corner). The constraints are
# therefore read here with set_driving_cell kept off the clock ports.

foreach name {MODEL_ODB MODEL_CORNER MODEL_SPEF MODEL_LIBS MODEL_OUT PROJECT_DIR} {
    if {![info exists ::env($name)]} {
        puts "timing_model: fail ($name is not set)"
        exit 1
    }
}

# Parasitics of the corner
set file [open $::env(PROJECT_DIR)/flow/layer_rc.tcl]
set found [regexp -line {^set ::rc_scale \{(.*)\}$} [read $file] -> scale]
close $file
if {!$found} {
    puts "timing_model: fail (no rc_scale in flow/layer_rc.tcl)"
    exit 1
}
set corner $::env(MODEL_CORNER)
set factor [expr {[dict exists $scale $corner] ? [dict get $scale $corner] : 1.0}]

set file [open $::env(MODEL_SPEF)]
set unit ""
while {[gets $file line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF} $line -> unit]} break
}
close $file
if {$unit eq "" || abs($unit - $factor) > 1e-6} {
    puts "timing_model: fail ($::env(MODEL_SPEF) has C_UNIT '$unit' PF, the $corner corner needs $factor PF)"
    exit 1
}
puts "timing_model: $corner corner, $::env(MODEL_SPEF) at C_UNIT $unit PF"

foreach path $::env(MODEL_LIBS) {
    read_liberty $path
}
read_db $::env(MODEL_ODB)

set ::clock_ports {clk pclk}
if {!([info exists ::env(MODEL_CLOCK_DRIVERS)] && $::env(MODEL_CLOCK_DRIVERS))} {
    rename set_driving_cell constraints_set_driving_cell
    proc set_driving_cell {args} {
        set kept {}
        foreach port [lindex $args end] {
            if {[get_name $port] ni $::clock_ports} {
                lappend kept $port
            }
        }
        if {[llength $kept] > 0} {
            constraints_set_driving_cell {*}[lrange $args 0 end-1] $kept
        }
    }
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/megrim_dbf_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)

# The chip's tree gives the clock's arrival at the pins; the model starts
# there
set_clock_latency -source 0 [all_clocks]

# No clock port may keep a driver: the clock reaches the first cell of
# each tree within the wire's delay
set limit_ns 0.05
foreach port $::clock_ports {
    set net [get_nets -quiet $port]
    if {$net eq ""} {
        puts "timing_model: fail (no net $port)"
        exit 1
    }
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $limit_ns} {
            puts [format "timing_model: fail (%s reaches %s at %.3f ns, over %.2f ns: a driver on the port)" \
                $port [get_full_name $pin] $arrival $limit_ns]
            exit 1
        }
    }
}

write_timing_model $::env(MODEL_OUT)
puts "timing_model: wrote $::env(MODEL_OUT)"

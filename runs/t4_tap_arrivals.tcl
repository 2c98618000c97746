# ==========================================================================
# t4_tap_arrivals.tcl : arrivals at the taps of a clock trunk trial (run t4)
# ==========================================================================

# Usage: CHECK_ODB=<database after the tree builder> TAPS_LOG=<its log>
#        openroad -exit -no_init runs/t4_tap_arrivals.tcl
# Reads the tap nets from the tree builder's -clk_nets line in the log and
# prints, for each tap, the late arrival at its input and the minimum,
# median and maximum late arrival of the sinks below it (slow corner,
# placement estimate), its sink count and its place in um. A trial tool of
# run t4, not a check.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHECK_ODB)
if {[info exists ::env(CHECK_SDC)]} { read_sdc $::env(CHECK_SDC) } else { read_sdc [file rootname $::env(CHECK_ODB)].sdc }
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set log [read [open $::env(TAPS_LOG)]]
regexp {clk_nets "([^"]*)"} $log -> nets
proc is_buffer {inst} { return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] }
proc output_net {inst} { foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [$it getNet] } }; return NULL }
proc sinks {net} {
  set pins {}
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]
    if {[is_buffer $inst]} { set o [output_net $inst]; if {$o ne "NULL"} { lappend pins {*}[sinks $o] } } else { lappend pins [$inst getName]/[[$it getMTerm] getName] }
  }
  return $pins
}
set rows {}
foreach n $nets {
  if {$n eq "pclk"} continue
  set net [$block findNet $n]; if {$net eq "NULL"} { puts "missing $n"; continue }
  set drv [lindex [lmap it [$net getITerms] {if {[$it isOutputSignal]} {set it} else continue}] 0]
  set tap [$drv getInst]
  set a_in [get_property [get_pins [$tap getName]/A] arrival_max_rise]
  set vals [lsort -real [lmap p [sinks $net] {get_property [get_pins $p] arrival_max_rise}]]
  set n_s [llength $vals]
  lassign [$tap getLocation] x y
  lappend rows [list [$tap getName] $a_in [lindex $vals 0] [lindex $vals [expr {$n_s/2}]] [lindex $vals end] $n_s [expr {$x/1000}] [expr {$y/1000}]]
}
puts "tap  in  min  median  max  sinks  x  y"
foreach r [lsort -real -index 3 $rows] { puts [format "%-20s %.3f %.3f %.3f %.3f %4d %5d %5d" {*}$r] }

# ==========================================================================
# t4_pin_diodes.tcl : distance of each SRAM input pin's diode from its pin
# ==========================================================================

# Usage: ODB=<database> openroad -exit -no_init runs/t4_pin_diodes.tcl
# A trial tool of run t4, not a check: for every diode of
# flow/pre_global_route.tcl on a net with an SRAM input pin, the Manhattan
# distance in um from the diode's origin to the nearest such pin; prints
# the median, the 90th percentile and the largest.
read_db $::env(ODB)
set block [ord::get_db_block]
set d {}
foreach inst [$block getInsts] {
  if {![string match sram_antenna_* [$inst getName]]} continue
  set net [[$inst findITerm A] getNet]
  set best 1e12
  foreach it [$net getITerms] {
    if {![[[$it getInst] getMaster] isBlock] || ![$it isInputSignal]} continue
    lassign [$it getAvgXY] f x y
    lassign [$inst getLocation] ix iy
    set dist [expr {(abs($ix-$x)+abs($iy-$y))/1000.0}]
    if {$dist < $best} {set best $dist}
  }
  if {$best < 1e11} { lappend d [list [$inst getName] $best] }
}
set d [lsort -real -index 1 $d]
puts "pin diodes [llength $d] median [lindex $d [expr {[llength $d]/2}]] p90 [lindex $d [expr {int([llength $d]*0.9)}]]"

# ==========================================================================
# f3_density_bins.tcl : cell density in 40 um bins
# ==========================================================================
# Run f3's measurement (runs/f3_window_control.rst, section 3):
#   ODB=<database> OUT=<file> openroad -exit -no_init runs/f3_density_bins.tcl
# Writes one line a bin: x and y of its lower left corner (um), the area
# of the standard cells but fill whose centre lies in it over the row area
# in it, and that row area (um2).
read_db $::env(ODB)
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
set bin 40.0
set rows [$block getRows]
# free row area per bin
array set cap {}
array set used {}
foreach row $rows {
  set b [$row getBBox]
  set x0 [expr {[$b xMin]/double($u)}]; set x1 [expr {[$b xMax]/double($u)}]
  set y0 [expr {[$b yMin]/double($u)}]; set y1 [expr {[$b yMax]/double($u)}]
  set h [expr {$y1-$y0}]
  set by [expr {int((($y0+$y1)/2)/$bin)}]
  for {set bx [expr {int($x0/$bin)}]} {$bx*$bin < $x1} {incr bx} {
    set a0 [expr {max($x0,$bx*$bin)}]; set a1 [expr {min($x1,($bx+1)*$bin)}]
    if {$a1>$a0} { set k "$bx,$by"; if {![info exists cap($k)]} {set cap($k) 0}; set cap($k) [expr {$cap($k)+($a1-$a0)*$h}] }
  }
}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  if {[string match *FILL* [$m getName]] || [string match *fill* [$m getName]] || [string match *decap* [$m getName]]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin]+[$b xMax])/2.0/$u}]; set cy [expr {([$b yMin]+[$b yMax])/2.0/$u}]
  set k "[expr {int($cx/$bin)}],[expr {int($cy/$bin)}]"
  if {![info exists used($k)]} {set used($k) 0}
  set used($k) [expr {$used($k) + ([$b xMax]-[$b xMin])*([$b yMax]-[$b yMin])/double($u*$u)}]
}
set f [open $::env(OUT) w]
foreach k [array names cap] {
  set us [expr {[info exists used($k)] ? $used($k) : 0}]
  lassign [split $k ,] bx by
  puts $f "[expr {$bx*$bin}] [expr {$by*$bin}] [format %.3f [expr {$us/$cap($k)}]] [format %.0f $cap($k)]"
}
close $f

# ==========================================================================
# t5_channel_cells.tcl : cell area by kind along the delay-line channels
# ==========================================================================
# Usage: ODB=<database> openroad -exit -no_init runs/t5_channel_cells.tcl
# A measurement of run t5 (runs/t5_channel_room.rst), not a check. For
# each 40 um bin along channels 0 and 1 (the rows between the facing
# delay-line SRAMs) it prints the row area, the share of it that cells
# fill (fill cells left out; a cell counts in the bin of its centre), and
# the area of registers, other logic, hold buffers, the tree builder's
# buffers, the trunk's buffers and taps, the trunk's balance buffers,
# diodes and tap cells, in um2.
read_db $::env(ODB)
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
set bin 40.0
# channels: {name y0 y1}
set channels {{ch0 692.63 782.46} {ch1 1066.85 1156.68}}
proc kind {inst} {
  set n [$inst getName]; set m [[$inst getMaster] getName]
  if {[string match *FILL* $m] || [string match *fill* $m] || [string match *decap* $m]} {return skip}
  if {[string match clock_trunk_pad* $n]} {return pad}
  if {[string match clock_trunk_* $n]} {return trunk}
  if {[string match clkbuf* $n] || [string match clkload* $n] || [string match *clock_delay* $n]} {return ctsbuf}
  if {[string match *antenna* $n] || [string match *antenna* $m]} {return diode}
  if {[string match hold* $n]} {return hold}
  if {[string match *df* $m]} {return reg}
  if {[string match *tap* $m]} {return tap}
  return logic
}
set kinds {reg logic hold ctsbuf trunk pad diode tap}
foreach ch $channels {
  lassign $ch name y0 y1
  array unset cap; array unset used
  foreach row [$block getRows] {
    set b [$row getBBox]
    set ry0 [expr {[$b yMin]/double($u)}]; set ry1 [expr {[$b yMax]/double($u)}]
    if {$ry0 < $y0 - 0.01 || $ry1 > $y1 + 0.01} continue
    set x0 [expr {[$b xMin]/double($u)}]; set x1 [expr {[$b xMax]/double($u)}]
    for {set bx [expr {int($x0/$bin)}]} {$bx*$bin < $x1} {incr bx} {
      set a0 [expr {max($x0,$bx*$bin)}]; set a1 [expr {min($x1,($bx+1)*$bin)}]
      if {$a1>$a0} { if {![info exists cap($bx)]} {set cap($bx) 0}; set cap($bx) [expr {$cap($bx)+($a1-$a0)*($ry1-$ry0)}] }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set k [kind $inst]; if {$k eq "skip"} continue
    set b [$inst getBBox]
    set cy [expr {([$b yMin]+[$b yMax])/2.0/$u}]
    if {$cy < $y0 || $cy > $y1} continue
    set cx [expr {([$b xMin]+[$b xMax])/2.0/$u}]
    set bx [expr {int($cx/$bin)}]
    set a [expr {([$b xMax]-[$b xMin])*([$b yMax]-[$b yMin])/double($u*$u)}]
    if {![info exists used($bx,$k)]} {set used($bx,$k) 0}
    set used($bx,$k) [expr {$used($bx,$k)+$a}]
  }
  puts "$name: x0 cap density [join $kinds { }]"
  foreach bx [lsort -integer [array names cap]] {
    if {$bx*$bin > 1000} continue
    set tot 0; set parts {}
    foreach k $kinds { set v [expr {[info exists used($bx,$k)] ? $used($bx,$k) : 0}]; set tot [expr {$tot+$v}]; lappend parts [format %.0f $v] }
    puts [format "%s %5.0f %6.0f %5.3f %s" $name [expr {$bx*$bin}] $cap($bx) [expr {$tot/$cap($bx)}] [join $parts { }]]
  }
}

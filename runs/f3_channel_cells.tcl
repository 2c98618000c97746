# ==========================================================================
# f3_channel_cells.tcl : cell area in the delay-line channels, by module
# ==========================================================================
# Run f3's measurement (runs/f3_window_control.rst, section 3):
#   ODB=<database> openroad -exit -no_init runs/f3_channel_cells.tcl
# Counts every standard cell but fill whose centre lies at x <= 880 um and
# y = 660 to 800 or 1,030 to 1,160 um, the rows of the two channels
# between the delay-line rows, and sums its area by the first one or two
# levels of its path; lines under 500 um2 are left out of the listing but
# counted in the total.
read_db $::env(ODB)
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
array set a {}
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  if {[$m isBlock]} continue
  set mn [$m getName]
  if {[string match *fill* $mn] || [string match *FILL* $mn]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin]+[$b xMax])/2.0/$u}]; set cy [expr {([$b yMin]+[$b yMax])/2.0/$u}]
  if {$cx > 880} continue
  if {!(($cy > 660 && $cy < 800) || ($cy > 1030 && $cy < 1160))} continue
  set n [$inst getName]
  regsub {\[[0-9]+\]} $n {[]} n
  set parts [split $n /]
  set key [lindex $parts 0]
  if {[llength $parts] > 2} { set key [join [lrange $parts 0 1] /] }
  if {[llength $parts] == 1} { regsub {[0-9]+$} $n {} key ; regsub {\$.*} $key {} key; if {[string match _* $key]} {set key "(top logic)"} }
  if {![info exists a($key)]} {set a($key) 0}
  set a($key) [expr {$a($key) + ([$b xMax]-[$b xMin])*([$b yMax]-[$b yMin])/double($u*$u)}]
}
set tot 0
foreach k [lsort [array names a]] { set tot [expr {$tot+$a($k)}] }
foreach {k v} [lsort -stride 2 -index 1 -real -decreasing [array get a]] { if {$v > 500} {puts [format "%-50s %9.0f" $k $v]} }
puts "total $tot"

# ==========================================================================
# f3_mouth_hold_cells.tcl : where the hold cells at the channel mouths lead
# ==========================================================================
# Run f3 (runs/f3_window_control.rst, section 5): for each hold cell whose
# centre lies at x <= 80 um in the delay-line channels, follows its output
# through further hold cells to the first other cell and counts that pin:
#   ODB=<database> openroad -exit -no_init runs/f3_mouth_hold_cells.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set u [$block getDbUnitsPerMicron]
set kinds {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  set b [$inst getBBox]
  set cx [expr {([$b xMin]+[$b xMax])/2.0/$u}]; set cy [expr {([$b yMin]+[$b yMax])/2.0/$u}]
  if {$cx > 80} continue
  if {!(($cy > 660 && $cy < 800) || ($cy > 1030 && $cy < 1160))} continue
  # follow the output through hold cells to the first load that is not one
  set seen 0
  set cur $inst
  set dest "?"
  while {$seen < 20} {
    incr seen
    set out ""
    foreach it [$cur getITerms] { if {[$it isOutputSignal]} { set out [$it getNet] } }
    if {$out eq ""} break
    set next ""
    foreach it [$out getITerms] { if {[$it isInputSignal]} { set next [$it getInst]; set pin [[$it getMTerm] getName] } }
    if {$next eq ""} break
    if {[string match hold* [$next getName]]} { set cur $next; continue }
    set dest "[regsub {\[[0-9]+\]} [$next getName] {[]}]/$pin"
    break
  }
  dict incr kinds $dest
}
dict for {k v} $kinds { puts "$v $k" }

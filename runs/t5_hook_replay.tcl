# ==========================================================================
# t5_hook_replay.tcl : the route stage's first hook alone
# ==========================================================================
# Usage, from a work folder holding the tree stage's 4_cts.odb and .sdc:
#   make -C $FLOW_HOME DESIGN_CONFIG=<config.mk> WORK_HOME=<folder> \
#       run RUN_SCRIPT=<this file> RUN_LOG_NAME_STEM=hook_replay
# A trial tool of run t5 (runs/t5_channel_room.rst), not a check. It runs
# flow/pre_global_route.tcl on the tree stage's database, then prints
# every cell that the hook moved across a macro and every SRAM pin diode
# that stands across a macro from its pin, and counts them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set t0 [clock seconds]
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { lassign [$inst getLocation] x y; dict set before [$inst getName] [list $x $y] }
source $::env(PROJECT_DIR)/flow/pre_global_route.tcl
puts "REPLAY hook seconds [expr {[clock seconds]-$t0}]"
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set b [$inst getBBox]; lappend macros [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] } }
set across 0; set far 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![dict exists $before [$inst getName]]} continue
  lassign [dict get $before [$inst getName]] x y
  lassign [$inst getLocation] nx ny
  if {abs($nx-$x)+abs($ny-$y) > 100000} {incr far}
  foreach m $macros { lassign $m mx0 my0 mx1 my1
    if {min($x,$nx) < $mx1 && max($x,$nx) > $mx0 && min($y,$ny) < $my1 && max($y,$ny) > $my0} { incr across; puts [format "ACROSS %s %.1f %.1f -> %.1f %.1f" [$inst getName] [expr $x/1000.0] [expr $y/1000.0] [expr $nx/1000.0] [expr $ny/1000.0]]; break } }
}
# new diodes across a macro from their pins
foreach record $::pin_antennas {
  lassign $record inst x y
  lassign [$inst getLocation] nx ny
  foreach m $macros { lassign $m mx0 my0 mx1 my1
    if {$x > $mx0 && $x < $mx1 && min($y,$ny) < $my1 && max($y,$ny) > $my0} { incr across; puts [format "DIODE_ACROSS %s %.1f %.1f -> %.1f %.1f" [$inst getName] [expr $x/1000.0] [expr $y/1000.0] [expr $nx/1000.0] [expr $ny/1000.0]]; break } }
}
puts "REPLAY existing cells moved over 100 um: $far, moves or diodes across a macro: $across"

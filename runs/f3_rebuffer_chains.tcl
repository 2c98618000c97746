# ==========================================================================
# f3_rebuffer_chains.tcl : chains of rebuffer cells, removed in a scratch copy
# ==========================================================================
# Run f3's trial (runs/f3_window_control.rst, section 5). It loads a stage
# database as scripts/stage_timing.tcl does (its loading part, to the
# parasitic estimate), counts the chains of rebuffer cells in which each
# drives only the next, removes those of MIN_CHAIN cells or more, and
# repairs setup by sizing, pin swaps and buffer removal, all in memory
# (MIN_CHAIN above the longest chain: the repair alone):
#   STAGE_ODB=<db> STAGE_TREE=1 STAGE_RC=placement MIN_CHAIN=4 \
#       openroad -exit -no_init -threads 4 runs/f3_rebuffer_chains.tcl
# remove_buffers takes names as arguments; given a name that it cannot
# match it removed every buffer, the clock tree too, so each name is
# matched to one cell first and passed as a separate argument.
set stage_script [file join [file dirname [info script]] .. scripts stage_timing.tcl]
set text [read [set f [open $stage_script]]]; close $f
set first [string first "set project" $text]
set last [string first "\nproc failing" $text]
set ::argv0_dir [file normalize [file join [file dirname [info script]] ..]]
eval [string map [list {[file normalize [file join [file dirname [info script]] ..]]} $::argv0_dir] [string range $text $first $last]]
proc wns {} { return [format "wns %.3f tns %.2f" [expr {[sta::worst_slack_cmd max]*1e9}] [expr {[sta::total_negative_slack_cmd max]*1e9}]] }
puts "before ($::env(STAGE_RC)): [wns]"
set block [ord::get_db_block]
proc is_rb {inst} { return [string match *rebuffer* [$inst getName]] }
proc out_net {inst} { foreach it [$inst getITerms] { if {[$it isOutputSignal]} { return [$it getNet] } }; return NULL }
proc in_net {inst} { foreach it [$inst getITerms] { if {[$it isInputSignal]} { return [$it getNet] } }; return NULL }
proc driver {net} { foreach it [$net getITerms] { if {[$it isOutputSignal]} { return [$it getInst] } }; return NULL }
proc loads {net} { set l {}; foreach it [$net getITerms] { if {[$it isInputSignal]} { lappend l [$it getInst] } }; return $l }
set hist {}
set long {}
foreach inst [$block getInsts] {
  if {![is_rb $inst]} continue
  set d [driver [in_net $inst]]
  if {$d ne "NULL" && [is_rb $d] && [llength [loads [out_net $d]]] == 1} continue
  set chain [list $inst]
  set cur $inst
  while 1 {
    set n [out_net $cur]; if {$n eq "NULL"} break
    set l [loads $n]
    if {[llength $l] != 1 || ![is_rb [lindex $l 0]]} break
    set cur [lindex $l 0]; lappend chain $cur
  }
  dict incr hist [llength $chain]
  if {[llength $chain] >= $::env(MIN_CHAIN)} { foreach c $chain { lappend long [$c getName] } }
}
puts "chain lengths: [lsort -integer -stride 2 -index 0 $hist]"
puts "cells in chains of $::env(MIN_CHAIN) or more: [llength $long]"
if {[llength $long] > 0} {
  set objs {}
  foreach n $long {
    set pat [string map {"\\\[" "?" "\\\]" "?" "[" "?" "]" "?"} $n]
    set o [get_cells -quiet $pat]
    if {[llength $o] != 1} { error "pattern $pat matched [llength $o]" }
    lappend objs $o
  }
  if {[llength $objs] != [llength $long]} { error "unmatched" }
  puts "removing [llength $objs]"
  set names [lmap o $objs {get_full_name $o}]
  puts "first name [lindex $names 0]"
  remove_buffers {*}$names
  set left 0; foreach i [$block getInsts] { if {[is_rb $i]} {incr left} }
  puts "rebuffers left $left" 
  estimate_parasitics -placement
  puts "after removal (placement rc): [wns]"
}
if 1 {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering -match_cell_footprint -max_passes 200
  puts "after sizing (placement rc): [wns]"
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -format end
}

# Self-test of the 1.2 route's pruning checks on a bad input: on the routed database, the longest
# path that a touched net needs is taken out of its wire. The net model must then find the pins
# apart, the pruning must leave that net alone, and the wiring check by metal alone must count
# more faults than on the routed database. Nothing is written.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] wire_prune.tcl]
source [file join [file dirname [info script]] metal_hooks.tcl]
set_thread_count $back_end_threads
read_db $layout_dir/5_route.odb
set block [ord::get_db_block]
source $layout_dir/touched_nets.tcl

# the first touched net, in name order, with a path whose removal parts its pins
set chosen {}
foreach name [lsort $metal_touched] {
  set net [$block findNet $name]
  lassign [net_model $net {}] status paths nodes neighbours pins patches
  if {$status ne "ok" || ![pins_joined $neighbours $pins {} $patches]} {
    continue
  }
  set needed {}
  for {set i $pins} {$i < [llength $nodes]} {incr i} {
    if {[lindex $nodes $i 2] || [lindex $nodes $i 1] == 0} {
      continue
    }
    if {![pins_joined $neighbours $pins [dict create $i 1] $patches]} {
      lappend needed [list $i [lindex $nodes $i 1]]
    }
  }
  if {$needed ne ""} {
    set chosen [list $net [lindex [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $needed]] 0]]
    break
  }
}
if {$chosen eq ""} {
  error "wire_prune selftest: no touched net has a path that joins its pins"
}
lassign $chosen net needed
lassign $needed index length
set faults_routed [wiring_faults]
write_without $net $paths $pins [dict create $index 1]
set path_text [path_signature [lindex $paths [expr {$index - $pins}]]]
puts "wire_prune selftest: [$net getName] loses path {$path_text} ([expr {double($length) / [$block getDbUnitsPerMicron]}] um)"

set failures 0
lassign [prune_net_wire $net {}] result removed_paths removed_dbu
puts "wire_prune selftest: the pruning says '$result'"
if {$result ne "pins not joined in the model"} {
  puts "wire_prune selftest: FAIL, the model did not find the pins apart"
  incr failures
}
set faults_cut [wiring_faults -verbose]
puts "wire_prune selftest: wiring faults by metal alone $faults_routed routed, $faults_cut with the path taken out"
if {$faults_cut <= $faults_routed} {
  puts "wire_prune selftest: FAIL, the wiring check did not count the open"
  incr failures
}
if {$failures > 0} {
  error "wire_prune selftest: $failures of 2 checks missed the bad input"
}
puts "wire_prune selftest: PASS, both checks stop on the bad input"

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] wire_prune.tcl]
source [file join [file dirname [info script]] metal_hooks.tcl]
set_thread_count $back_end_threads
set stage_start [clock seconds]
set timing_report $layout_dir/reports/route_timing.rpt
file delete $timing_report

proc step_done {name} {
  global step_start
  puts [format "metal_route step %-20s %5d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}
set step_start [clock seconds]

read_corner_libraries
read_db $layout_dir/patch.odb
set ::clock_tree_built 1
read_modes
define_scenes [scene_names]
set_wire_values [scene_names]
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
source $layout_dir/touched_nets.tcl
set start_cells [llength [$block getInsts]]

# Only the touched nets are routed. Every other net's wire is fixed for the route, so that no
# neighbour makes way, and the touched nets keep their wires and get new branches. Fixed wires over
# a spare shut its pins in (DRT-0073 on a mux2 and an a22oi output in the trials), so the nets on
# Metal1 to Metal4 alone whose wires pass over a taken spare may still make way; clock nets never.
source $layout_dir/low_nets.tcl
set free_names [dict create]
foreach name [concat $metal_touched $metal_movable_nets] {
  dict set free_names $name 1
}
set fixed {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $free_names [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    lappend fixed [list $net [$net getWireType]]
    $net setWireType FIXED
  }
}
puts "route: [llength $metal_touched] touched nets, [llength $metal_movable_nets] nets over the taken spares may make way"

# The touched nets keep their wires path by path. A net that only gains pins has every path fixed,
# so the router adds branches to it and changes none of it. A net that loses a pin (a spare input
# leaving its tie net, an old driver leaving its data net) has only the paths that reach that pin
# free, so its wire is cut there. The router is held to Metal4 and below, where no fixed wire of a
# touched net leaves it. The paths are written again in their order, so junctions keep their numbers
# (flow/wire_prune.tcl decodes and encodes them). A cut reaches a little past the pin, to the via
# over it.
proc set_path_types {net {boxes {}}} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {0 0}
  }
  set items [decode_wire $wire]
  set margin [expr {round(0.3 * [$::block getDbUnitsPerMicron])}]
  set grown {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    lappend grown [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  set types [path_types $items $grown]
  encode_wire $wire $items $types
  set ::fixed_signatures([$net getName]) {}
  foreach path [wire_paths $items] type $types {
    if {$type eq "FIXED"} {
      lappend ::fixed_signatures([$net getName]) [path_signature $path]
    }
  }
  return [list [llength [lsearch -all $types FIXED]] [llength [lsearch -all $types ROUTED]]]
}

set fixed_paths 0
set cut_paths 0
foreach name $metal_touched {
  set boxes [expr {[dict exists $metal_leaving $name] ? [dict get $metal_leaving $name] : {}}]
  lassign [set_path_types [$block findNet $name] $boxes] kept cut
  incr fixed_paths $kept
  incr cut_paths $cut
}
puts "route: $fixed_paths paths of the touched nets are fixed, $cut_paths reach a pin that leaves its net"

# the branches and the nets that make way keep to Metal2 to Metal4
hold_net_layers Metal2-Metal4 [concat $metal_touched $metal_movable_nets]
step_done fix_nets

# A fixed neighbour that the branches still meet (a short or spacing fault left by the route) is
# freed for another route if it is no clock net and has no wire above Metal4, up to three times.
proc upper_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set upper {Metal5 TopMetal1 TopMetal2}
  foreach item [decode_wire $wire] {
    set kind [lindex $item 0]
    if {$kind in {path junction short virtual} && [[lindex $item end] getName] in $upper} {
      return 1
    }
    if {$kind in {via tech_via} && [[[lindex $item 1] getTopLayer] getName] in $upper} {
      return 1
    }
  }
  return 0
}

set fixed_types [dict create]
foreach item $fixed {
  lassign $item net type
  dict set fixed_types [$net getName] [list $net $type]
}
set bottom_layer [lindex [split $signal_layers -] 0]
for {set pass 1} {$pass <= 4} {incr pass} {
  file delete $layout_dir/reports/route_drc.rpt
  detailed_route -output_drc $layout_dir/reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer Metal4 {*}$metal_route_options -verbose 1
  set left [report_entries $layout_dir/reports/route_drc.rpt]
  puts "route: pass $pass leaves $left violations"
  if {$left == 0 || $pass == 4} {
    break
  }
  set channel [open $layout_dir/reports/route_drc.rpt]
  set freed {}
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    if {[dict exists $fixed_types $name] && [lsearch -exact $freed $name] < 0} {
      lassign [dict get $fixed_types $name] net type
      if {[$net getSigType] ne "CLOCK" && ![upper_wire $net]} {
        $net setWireType $type
        dict unset fixed_types $name
        lappend freed $name
      }
    }
  }
  close $channel
  if {$freed eq ""} {
    break
  }
  hold_net_layers Metal2-Metal4 $freed
  puts "route: pass $pass frees [llength $freed] fixed nets that the branches meet"
}
dict for {name item} $fixed_types {
  lassign $item net type
  $net setWireType $type
}
foreach name $metal_touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    set items [decode_wire $wire]
    encode_wire $wire $items [lrepeat [llength [path_types $items {}]] ROUTED]
  }
}
step_done detailed_route

# new paths that only close loops over the fixed upper wire are taken out again; the wiring may
# then hold no more faults than before (the cut nets keep their dead ends)
set faults_before [wiring_faults]
set prune_report [open $layout_dir/reports/pruned_wires.txt w]
puts $prune_report "# generated by flow/metal_route.tcl: new paths removed from each touched net, as they close loops"
puts $prune_report [format "%-48s %-30s %6s %9s" net result paths um]
set pruned_paths 0
set pruned_dbu 0
set prune_results [dict create]
set routed_items [dict create]
set pruned [dict create]
foreach name [lsort $metal_touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    dict set routed_items $name [decode_wire [$net getWire]]
  }
  set signatures [expr {[info exists fixed_signatures($name)] ? $fixed_signatures($name) : {}}]
  lassign [prune_net_wire $net $signatures] result paths dbu
  if {$result eq "pruned"} {
    dict set pruned $name [list $paths $dbu]
  }
  dict set prune_results $name $result
}
# a removed path can take the area from a stacked via: a pruned net that the router's check then
# marks gets its routed wire back
file delete $layout_dir/reports/prune_drc.rpt
drt::check_drc -output_file $layout_dir/reports/prune_drc.rpt
set channel [open $layout_dir/reports/prune_drc.rpt]
set marked [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
close $channel
foreach word $marked {
  set name [string range $word 4 end]
  if {[dict exists $pruned $name]} {
    set wire [[$block findNet $name] getWire]
    set items [dict get $routed_items $name]
    encode_wire $wire $items [lrepeat [llength [path_types $items {}]] ROUTED]
    dict unset pruned $name
    dict set prune_results $name "routed wire kept: DRC marker"
  }
}
file delete $layout_dir/reports/prune_drc.rpt
drt::check_drc -output_file $layout_dir/reports/prune_drc.rpt
if {[report_entries $layout_dir/reports/prune_drc.rpt] > 0} {
  error "the router's check marks [report_entries $layout_dir/reports/prune_drc.rpt] faults after the pruning"
}
dict for {name result} $prune_results {
  lassign [expr {[dict exists $pruned $name] ? [dict get $pruned $name] : {0 0}}] paths dbu
  puts $prune_report [format "%-48s %-30s %6d %9.1f" $name $result $paths [expr {double($dbu) / [$block getDbUnitsPerMicron]}]]
  incr pruned_paths $paths
  incr pruned_dbu $dbu
}
close $prune_report
puts [format "route: %d new paths (%.1f um) that close loops are removed from %d nets" $pruned_paths \
  [expr {double($pruned_dbu) / [$block getDbUnitsPerMicron]}] [dict size $pruned]]
set faults_after [wiring_faults -verbose]
puts "route: wiring faults by metal alone: $faults_before before the pruning, $faults_after after"
if {$faults_after > $faults_before} {
  error "the pruning raised the wiring faults from $faults_before to $faults_after"
}
if {[llength [$block getInsts]] != $start_cells} {
  error "the route changed the cell count from $start_cells to [llength [$block getInsts]]"
}
step_done prune

# extraction drops the router's patches, so the databases are written first
write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/5_route.spef
read_corner_spef $layout_dir/5_route.spef [scene_names]
report_scenes metal_route $timing_report
step_done extraction

set antenna_count [check_antennas -report_file $layout_dir/reports/route_antennas.rpt]
puts "antenna violations after detailed routing: $antenna_count"
report_routed route
step_done reports

set drc_count [report_entries $layout_dir/reports/route_drc.rpt]
puts "router violations left: $drc_count"
if {$drc_count > 0} {
  error "detailed routing ended with $drc_count violations"
}
puts "metal_route stage: [expr {[clock seconds] - $stage_start}] s"

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] reports.tcl]

# Holding single nets to a range of layers and curing antennas without cells are the router's own
# options: without them the branches are free to use every layer, and the cell count check stops a
# route that adds a diode.
proc hold_net_layers {layers nets} {}
set metal_route_options {}
if {[file exists $root/tools/metal_route.tcl]} {
  source $root/tools/metal_route.tcl
}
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

# New nets, touched nets on the lower layers alone and the nets that make way keep to Metal2 to
# Metal4. Touched nets whose wires reach Metal5 in 1.1 are held to Metal5, since a net held below
# its own wire is routed anew.
hold_net_layers Metal2-Metal4 [concat $metal_low_nets $metal_movable_nets]
set upper_nets {}
foreach name $metal_touched {
  if {[lsearch -exact $metal_low_nets $name] < 0} {
    lappend upper_nets $name
  }
}
hold_net_layers Metal2-Metal5 $upper_nets
step_done fix_nets

set bottom_layer [lindex [split $signal_layers -] 0]
file delete $layout_dir/reports/route_drc.rpt
detailed_route -output_drc $layout_dir/reports/route_drc.rpt -droute_end_iter $route_end_iteration \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$metal_route_options -verbose 1
foreach item $fixed {
  lassign $item net type
  $net setWireType $type
}
if {[llength [$block getInsts]] != $start_cells} {
  error "the route changed the cell count from $start_cells to [llength [$block getInsts]]"
}
step_done detailed_route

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

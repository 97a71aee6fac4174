source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
set_thread_count $back_end_threads
set stage_start [clock seconds]
set timing_report $layout_dir/reports/route_timing.rpt
file delete $timing_report

proc step_done {name} {
  global step_start
  puts [format "eco_route step %-20s %5d s" $name [expr {[clock seconds] - $step_start}]]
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
estimate_parasitics -global_routing
report_scenes eco_global $timing_report
step_done global_timing

set bottom_layer [lindex [split $signal_layers -] 0]
file delete $layout_dir/reports/route_drc.rpt
detailed_route -output_drc $layout_dir/reports/route_drc.rpt -droute_end_iter $route_end_iteration \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
step_done detailed_route

# extraction drops the router's patches, so the databases are written first
write_db $layout_dir/5_route.odb
write_def $layout_dir/5_route.def
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/5_route.spef
read_corner_spef $layout_dir/5_route.spef [scene_names]
report_scenes eco_route $timing_report
step_done extraction

set antenna_count [check_antennas -report_file $layout_dir/reports/route_antennas.rpt]
puts "antenna violations after detailed routing: $antenna_count"
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format end > $layout_dir/reports/route_paths.rpt
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} >> $layout_dir/reports/route_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock_expanded >> $layout_dir/reports/route_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/route_electrical.rpt
step_done reports

set drc_count [report_entries $layout_dir/reports/route_drc.rpt]
puts "router violations left: $drc_count"
if {$drc_count > 0} {
  error "detailed routing ended with $drc_count violations"
}
puts "eco_route stage: [expr {[clock seconds] - $stage_start}] s"

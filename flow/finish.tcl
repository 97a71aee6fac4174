source [file join [file dirname [info script]] config.tcl]
set_thread_count $back_end_threads
set stage_start [clock seconds]
file mkdir $layout_dir/reports
set timing_report $layout_dir/reports/final_timing.rpt
set checks_report $layout_dir/reports/final_checks.rpt
file delete $timing_report

proc step_done {name} {
  global step_start
  puts [format "finish step %-20s %5d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}
set step_start [clock seconds]

read_corner_libraries
read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_modes
define_scenes [scene_names]
set_wire_values [scene_names]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill cells only, since the decap cells break the Metal1 spacing rule M1.b
filler_placement $fill_cells
global_connect
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] >= 0} {
    incr fill_count
  }
}
step_done fill

check_placement -verbose
file delete $layout_dir/reports/final_drc.rpt
drt::check_drc -output_file $layout_dir/reports/final_drc.rpt
set drc_count [report_entries $layout_dir/reports/final_drc.rpt]
set antenna_count [check_antennas -report_file $layout_dir/reports/final_antennas.rpt]
step_done checks

# signal wire from the routed wires
set wire_length 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wire_length [[$net getWire] getLength]
  }
}

set report [open $checks_report w]
puts $report "placement      no faults"
puts $report "fill cells     $fill_count"
puts $report "router drc     $drc_count"
puts $report "antennas       $antenna_count"
puts $report [format "signal wire    %.0f um" [expr {double($wire_length) / $dbu}]]
close $report
if {$drc_count > 0 || $antenna_count > 0} {
  error "final checks: $drc_count router DRC markers, $antenna_count antenna violations"
}

write_db $layout_dir/6_final.odb
write_def $layout_dir/6_final.def
# the netlist leaves out the fill cells, which have no pins but the supplies
write_verilog -remove_cells $fill_cells $layout_dir/6_final.v
step_done write

# extraction drops the router's patches, so the databases are written first
extract_parasitics -ext_model_file $rcx_rules
write_spef $layout_dir/6_final.spef
read_corner_spef $layout_dir/6_final.spef [scene_names]
report_scenes final $timing_report
report_clock_skew > $layout_dir/reports/final_clocks.rpt
report_clock_latency >> $layout_dir/reports/final_clocks.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format end > $layout_dir/reports/final_paths.rpt
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} >> $layout_dir/reports/final_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock_expanded >> $layout_dir/reports/final_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/final_electrical.rpt
report_design_area
step_done extraction
puts "finish stage: [expr {[clock seconds] - $stage_start}] s"

source [file join [file dirname [info script]] config.tcl]
set_thread_count $back_end_threads
set stage_start [clock seconds]
file mkdir $layout_dir/reports
set timing_report $layout_dir/reports/route_timing.rpt
file delete $timing_report

proc step_done {name} {
  global step_start
  puts [format "route step %-20s %5d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}
set step_start [clock seconds]

read_corner_libraries
read_db $layout_dir/4_cts.odb
set ::clock_tree_built 1
read_modes
define_scenes [scene_names]
set_wire_values [scene_names]
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]

# The macro views carry no antenna values, so the router cannot see the gates behind their
# pins. Each macro input, and each gate that a macro output drives, gets a diode beside it.
set diode_master [$db findMaster $diode_cell]
set diodes 0
proc add_diode {net iterm} {
  global block diode_master diode_pin diodes
  set box [$iterm getBBox]
  set diode [odb::dbInst_create $block $diode_master "macro_diode_$diodes"]
  [$diode findITerm $diode_pin] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  incr diodes
}

# a tie cell drives its pin through its own diffusion
set tie_masters {}
foreach tie_pin $tie_pins {
  lappend tie_masters [lindex [split $tie_pin /] 1]
}
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [lsearch -exact $::tie_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
      return 1
    }
  }
  return 0
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [tied $net]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $net $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $macro} {
          add_diode $net $load
        }
      }
    }
  }
}
detailed_placement
global_connect
check_placement -verbose
puts "diodes at macro pins: $diodes"
step_done macro_diodes

set congestion_report $layout_dir/reports/route_congestion.rpt
set routed 0
foreach adjustments $layer_adjustment_sets {
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete $congestion_report
  global_route -congestion_iterations $congestion_iterations -verbose -congestion_report_file $congestion_report
  set overflow [overflow_entries $congestion_report]
  puts "global route with $adjustments: $overflow gcell edges over capacity"
  if {$overflow == 0} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "every set of layer adjustments left gcell edges over capacity, so detailed routing does not start"
}
step_done global_route

estimate_parasitics -global_routing
report_scenes global_route $timing_report
step_done global_timing

# Timing is repaired on the global routes where some scene misses. Setup repair takes out
# buffers, which can leave a long net over its slew limit, so the electrical repair follows.
set missed 0
foreach {name mode speed} $scenes {
  if {[worst_slack -max -scene $name] < 0 || [worst_slack -min -scene $name] < 0} {
    set missed 1
  }
}
global_route -start_incremental
if {$missed} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
}
repair_electrical
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [overflow_entries $congestion_report]
if {$overflow > 0} {
  error "the repair left $overflow gcell edges over capacity"
}
estimate_parasitics -global_routing
report_scenes global_repair $timing_report
step_done global_repair

report_checks -path_delay max -scenes func_slow -group_path_count 20 -format end > $layout_dir/reports/global_paths.rpt
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} >> $layout_dir/reports/global_paths.rpt

# detailed routing starts only close to timing
set worst [worst_slack -max]
if {$worst < $route_slack_limit} {
  error "setup slack $worst ns on the global routes is below $route_slack_limit ns, so detailed routing does not start"
}

repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $layout_dir/reports/route_antennas_global.rpt
step_done antennas
write_db $layout_dir/5_global.odb

set bottom_layer [lindex [split $signal_layers -] 0]
file delete $layout_dir/reports/route_drc.rpt
detailed_route -output_drc $layout_dir/reports/route_drc.rpt -droute_end_iter $route_end_iteration \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
step_done detailed_route

# extraction drops the router's patches, so the databases are written first
proc save_and_extract {label} {
  global layout_dir rcx_rules timing_report
  write_db $layout_dir/5_route.odb
  write_def $layout_dir/5_route.def
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $layout_dir/5_route.spef
  read_corner_spef $layout_dir/5_route.spef [scene_names]
  report_scenes $label $timing_report
}
save_and_extract route
step_done extraction

# The estimates put more delay on short wires than extraction finds, which takes most of the
# hold margin at the fast corner. Where too little is left, or a slew is over its limit, the
# extracted wires are repaired again and the changed nets are routed anew.
if {[worst_slack -min] < $routed_hold_margin || [worst_slack -max] < 0 || [sta::max_slew_violation_count] > 0} {
  global_route -start_incremental
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  }
  repair_timing -hold -hold_margin $routed_hold_margin -skip_pin_swap
  repair_electrical
  detailed_placement
  file delete $congestion_report
  global_route -end_incremental -congestion_report_file $congestion_report
  set overflow [overflow_entries $congestion_report]
  if {$overflow > 0} {
    error "the repair on the extracted wires left $overflow gcell edges over capacity"
  }
  file delete $layout_dir/reports/route_drc.rpt
  detailed_route -output_drc $layout_dir/reports/route_drc.rpt -droute_end_iter $route_end_iteration \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
  save_and_extract routed_repair
  step_done routed_repair
}

set antenna_count [check_antennas -report_file $layout_dir/reports/route_antennas.rpt]
puts "antenna violations after detailed routing: $antenna_count"
report_clock_skew > $layout_dir/reports/route_clocks.rpt
report_clock_latency >> $layout_dir/reports/route_clocks.rpt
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
puts "route stage: [expr {[clock seconds] - $stage_start}] s"

source [file join [file dirname [info script]] config.tcl]
set_thread_count $back_end_threads
set stage_start [clock seconds]
file mkdir $layout_dir/reports
set timing_report $layout_dir/reports/cts_timing.rpt
file delete $timing_report

proc step_done {name} {
  global step_start
  puts [format "cts step %-20s %5d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}
set step_start [clock seconds]

read_corner_libraries
read_db $layout_dir/3_place.odb
read_sdc -mode func $sdc
define_scenes func_slow
set_wire_values func_slow
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_tool_options
step_done tree

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The SRAM read path is the longest in the design, so a macro whose clock pin has a buffer of
# its own is moved up to that buffer's input, which clocks it one stage before its registers.
# Where the wire from there is too long for the slew, a buffer at the pin takes the load again.
set moved {}
foreach master $macro_masters {
  foreach cell [get_cells -filter "ref_name == $master"] {
    set pin [[sta::sta_to_db_inst $cell] findITerm $macro_clock_pin]
    set leaf [$pin getNet]
    set driver [net_driver $leaf]
    if {[llength [$leaf getITerms]] != 2 || $driver eq ""} {
      continue
    }
    set buffer [$driver getInst]
    set inputs {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1 || ![get_property [lindex [get_lib_cells [[$buffer getMaster] getName]] 0] is_buffer]} {
      continue
    }
    set parent [[lindex $inputs 0] getNet]
    $pin disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
    $pin connect $parent
    lappend moved $cell
  }
}
estimate_parasitics -placement
set buffered 0
foreach cell $moved {
  set pin [get_pins -of_objects $cell -filter "name == $macro_clock_pin"]
  if {[get_property $pin slew_max] > $macro_clock_slew} {
    set box [[[sta::sta_to_db_inst $cell] findITerm $macro_clock_pin] getBBox]
    insert_buffer -load_pins $pin -buffer_cell $lone_clock_buffer -buffer_name clkbuf_macro -net_name clknet_macro \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    incr buffered
  }
}
puts "macros clocked one stage early: [expr {[llength $moved] - $buffered}] of [llength $moved]"
step_done macro_clocks

# a clock of a few registers can be left without a tree, so its port or gate drives them bare
set bare {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $scan_masters $master] < 0 && [lsearch -exact $clock_gate_masters $master] < 0} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [lsearch -exact $bare [$net getName]] >= 0} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {[llength [$net getBTerms]] > 0 || [lsearch -exact $clock_gate_masters $driver] >= 0} {
    lappend bare [$net getName]
  }
}
foreach name $bare {
  insert_buffer -net [get_nets $name] -buffer_cell $lone_clock_buffer -buffer_name clkbuf_lone -net_name clknet_lone
}
puts "clock nets without a tree: [llength $bare]"
step_done lone_clocks

# Registers that take the SRAM read data can be clocked later than the rest, behind cells of their
# own on each leaf, since the tree builder does not build a latency that is set on pins.
set late_nets [dict create]
foreach pattern $late_registers {
  foreach cell [get_cells $pattern] {
    set inst [sta::sta_to_db_inst $cell]
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    set pin [$inst findITerm CLK]
    dict lappend late_nets [[$pin getNet] getName] [get_pins -of_objects $cell -filter "name == CLK"]
  }
}
set late_count 0
dict for {net pins} $late_nets {
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    lappend xs [expr {double([$box xMin]) / $dbu}]
    lappend ys [expr {double([$box yMin]) / $dbu}]
  }
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  foreach cell $late_clock_cells {
    insert_buffer -load_pins $pins -buffer_cell $cell -buffer_name clkbuf_late -net_name clknet_late -location $location
  }
  incr late_count [llength $pins]
}
puts "registers clocked late: $late_count on [dict size $late_nets] leaves, behind $late_clock_cells"
step_done late_clocks

# port budgets follow the tree, so the constraints are read again
set ::clock_tree_built 1
read_modes
define_scenes {func_fast shift_slow shift_fast}
set_wire_values [scene_names]
estimate_parasitics -placement
report_scenes tree $timing_report
step_done constraints

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
step_done setup_repair

repair_timing -hold -hold_margin $hold_margin -skip_pin_swap
step_done hold_repair

detailed_placement
check_placement -verbose
step_done detailed_placement

estimate_parasitics -placement
report_scenes repaired $timing_report
report_clock_skew > $layout_dir/reports/cts_clocks.rpt
report_clock_latency >> $layout_dir/reports/cts_clocks.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 20 -format end > $layout_dir/reports/cts_paths.rpt
report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} >> $layout_dir/reports/cts_paths.rpt
report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock_expanded >> $layout_dir/reports/cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/cts_electrical.rpt
report_design_area

write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def
step_done write
puts "cts stage: [expr {[clock seconds] - $stage_start}] s"

source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set stage_start [clock seconds]
file mkdir $layout_dir/reports

proc step_done {name} {
  global step_start
  puts [format "place step %-18s %5d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}
set step_start [clock seconds]

read_libraries
read_db $layout_dir/2_floorplan.odb
set_wire_values
set_routing_layers -signal $signal_layers

# a first placement gives the flops their places for the chain order
global_placement -density $place_density
step_done first_placement

source [file join [file dirname [info script]] scan_stitch.tcl]
step_done scan_stitch

# the constraints time each chain's ports on the clock they find, so they are read once it is stitched
read_sdc $sdc

# the registers that the clock tree stage clocks late are timed with their planned offset
foreach pattern $late_registers {
  set_clock_latency $late_clock_offset [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"]
}

# one tie cell for each tied pin, next to it
foreach tie_pin $tie_pins {
  repair_tie_fanout -separation $tie_separation $tie_pin
}
step_done tie_cells

global_placement -timing_driven -routability_driven -density $place_density
step_done timing_placement

# The copies of the round-mux select take their next value from the sequencer but drive a byte
# position of the state each, so the placer leaves them by the sequencer, behind long buffer
# trees. Each is moved to the median of its loads.
set block [ord::get_db_block]
set moved_registers 0
foreach inst [$block getInsts] {
  if {![string match $load_placed_registers [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set box [[$load getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    error "[$inst getName] drives no load"
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  incr moved_registers
}
if {$moved_registers == 0} {
  error "no register matches $load_placed_registers"
}
puts "registers placed by their loads: $moved_registers"
step_done load_placement

# The cone of an output port back to its registers, the registers included, is moved beside the
# port's pin, so that the port's window pays for the gates and not for a wire across the die.
proc port_cone {iterm depth} {
  set inst [$iterm getInst]
  if {[lsearch -exact $::scan_masters [[$inst getMaster] getName]] >= 0} {
    return [list $inst]
  }
  if {$depth == 0} {
    error "[$inst getName] is more than $::pin_placed_depth gates from a register"
  }
  set cone [list $inst]
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend cone {*}[port_cone $driver [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $cone]
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round($pin_placed_inset * $dbu)}]
foreach port_name $pin_placed_ports {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set cone {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set cone [port_cone $iterm $pin_placed_depth]
    }
  }
  set registers 0
  foreach inst $cone {
    $inst setLocation $x $y
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
      incr registers
    }
  }
  if {$registers == 0} {
    error "no register drives $port_name"
  }
  puts "cells placed beside $port_name: [llength $cone], $registers of them registers"
}
step_done pin_placement

# the scan ports are held by case analysis in the functional mode, which would leave them unbuffered
estimate_parasitics -placement
with_scan_ports_free {
  buffer_ports

  # The setup repair removes buffers where that gains time, and took those of four din_tag ports, so
  # every port buffer is kept, since the sign-off wants one at each port that switches.
  set port_buffers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[string match $port_buffer_pattern [$master getName]]} {
        lappend port_buffers [$iterm getInst]
      }
    }
  }
  foreach inst $port_buffers {
    $inst setDoNotTouch 1
  }
  puts "port buffers kept: [llength $port_buffers]"

  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
step_done repair_design

repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
step_done repair_timing

detailed_placement
step_done detailed_placement

# cells that legalizing moved far from their places, off the macros and halos, get a second repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
detailed_placement
check_placement -verbose
step_done second_repair

estimate_parasitics -placement
set worst [sta::format_time [sta::worst_slack_cmd max] 3]
set report [open $layout_dir/reports/place_timing.rpt w]
puts $report "worst setup slack $worst ns"
puts $report "total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 3] ns"
puts $report "placement target $place_slack_target ns [expr {$worst >= $place_slack_target ? {met} : {missed}}]"
close $report
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $layout_dir/reports/place_paths.rpt
report_checks -path_delay max -fields {fanout cap slew} -format full_clock_expanded >> $layout_dir/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/place_electrical.rpt
report_design_area

# the enable tree
set enable_net [get_nets -of_objects [get_ports scan_en]]
puts "scan_en drives [llength [get_pins -of_objects $enable_net -filter direction==input]] pins at the port"

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def
write_verilog $layout_dir/3_place.v
step_done write

# early look at congestion, not saved
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $layout_dir/reports/place_congestion.rpt
step_done congestion
puts "place stage: [expr {[clock seconds] - $stage_start}] s"

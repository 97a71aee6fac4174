source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
set_thread_count $back_end_threads
set stage_start [clock seconds]
file mkdir $layout_dir/reports
file delete $layout_dir/reports/eco_patch_timing.rpt

proc step_done {name} {
  global step_start
  puts [format "eco_patch step %-20s %5d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}
set step_start [clock seconds]

read_corner_libraries
read_db $eco_start
set ::clock_tree_built 1
read_modes
define_scenes [scene_names]
set_wire_values [scene_names]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $eco_plan

set start_cells 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_cells [[$inst getMaster] getName]] < 0} {
    incr start_cells
  }
}
step_done read

remove_fillers
global_route -start_incremental
step_done start_incremental

# the patch: new cells and nets, moved pins, and the cells that are left without a load
set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which the layout lacks"
  }
  return $net
}

foreach name $eco_nets {
  odb::dbNet_create $block $name
}
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}
foreach item $eco_pins {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}
proc move_pin {iterm net} {
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

foreach item $eco_rewire {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch moves a pin of $name, which the layout lacks"
  }
  move_pin [$inst findITerm $pin] [find_net $net_name]
}
set removed 0
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch removes $name, which the layout lacks"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set emptied 0
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "patch: [llength $added] cells added, $removed removed, $emptied nets left empty and removed"
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0} {
    lappend frozen_cells $inst
  }
}
step_done patch

# New cells start at the mean of the placed cells that they connect to, taken in turn, and are
# then legalized into free sites with every 1.0 cell locked.
proc pin_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set unplaced $added
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set centre [pin_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells connect to nothing placed"
}

# spare cells in clusters on a grid over the standard-cell area
source [file join [file dirname [info script]] eco_spares.tcl]
step_done initial_places

# only new cells move: every 1.0 cell is locked for the legalization and keeps its own status
proc place_new_cells {} {
  set statuses {}
  foreach inst $::frozen_cells {
    lappend statuses [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::frozen_cells status $statuses {
    $inst setPlacementStatus $status
  }
}

place_new_cells

# The reference register's clock leaf is full, so the new flip-flops get leaves of their own:
# copies of its leaf buffer on the same parent net, each at the middle of the flip-flops that it
# drives, so that their clock arrives as the reference's does. The alarm's copies drive a port,
# and the nearest leaf with room arrived 0.66 ns early, outside the port registers' skew bound
# (run 21).
set reference [$block findInst $eco_reference]
set reference_clock [[$reference findITerm $eco_clock_pin] getNet]
foreach iterm [$reference_clock getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
foreach iterm [$leaf_buffer getITerms] {
  if {[$iterm isInputSignal]} {
    set parent_clock [$iterm getNet]
    set leaf_input [[$iterm getMTerm] getName]
  } elseif {[$iterm isOutputSignal]} {
    set leaf_output [[$iterm getMTerm] getName]
  }
}
for {set first 0} {$first < [llength $eco_flops]} {incr first $eco_clock_fanout} {
  set name eco_clock_leaf_[expr {$first / $eco_clock_fanout}]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set leaf [odb::dbNet_create $block ${name}_net]
  $leaf setSigType CLOCK
  [$buffer findITerm $leaf_input] connect $parent_clock
  [$buffer findITerm $leaf_output] connect $leaf
  set x 0
  set y 0
  set group [lrange $eco_flops $first [expr {$first + $eco_clock_fanout - 1}]]
  foreach flop_name $group {
    set flop [$block findInst $flop_name]
    if {$flop eq "NULL"} {
      error "no new flip-flop $flop_name"
    }
    move_pin [$flop findITerm $eco_clock_pin] $leaf
    lassign [$flop getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  puts "clock: $name on [$parent_clock getName] drives [llength $group] new flip-flops"
}
place_new_cells
global_connect
check_placement -verbose

foreach inst [concat $added $spares] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      touch $net
    }
  }
}
step_done detailed_placement

# the wires of every net whose pins changed are routed again
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
set congestion_report $layout_dir/reports/eco_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [overflow_entries $congestion_report]
if {$overflow > 0} {
  error "the incremental global route left $overflow gcell edges over capacity"
}
puts "patch: $rerouted nets routed again"
step_done global_route

# Slew, capacitance and timing are repaired on the patch's nets alone: every 1.0 cell and net is
# held, so the repair buffers or resizes only new cells.
estimate_parasitics -global_routing
report_scenes eco_patch $layout_dir/reports/eco_patch_timing.rpt
set new_names [dict create]
foreach inst [concat $added $spares] {
  dict set new_names [$inst getName] 1
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [llength [$block getInsts]]
global_route -start_incremental
repair_electrical
if {[worst_slack -max] < 0} {
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {[worst_slack -min] < 0} {
  repair_timing -hold -hold_margin $routed_hold_margin -skip_pin_swap
}
place_new_cells
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
set overflow [overflow_entries $congestion_report]
if {$overflow > 0} {
  error "the repair left $overflow gcell edges over capacity"
}
foreach object $held {
  $object setDoNotTouch 0
}
set repair_cells [expr {[llength [$block getInsts]] - $before}]
puts "patch: the repair added $repair_cells cells"
estimate_parasitics -global_routing
report_scenes eco_repair $layout_dir/reports/eco_patch_timing.rpt
step_done repair

set report [open $layout_dir/reports/eco_patch.rpt w]
puts $report "start cells    $start_cells (fill excluded)"
puts $report "cells added    [llength $added]"
puts $report "spare cells    [llength $spares]"
puts $report "repair cells   $repair_cells"
puts $report "cells removed  $removed"
puts $report "nets emptied   $emptied"
puts $report "nets touched   $rerouted"
close $report
write_db $layout_dir/patch.odb
step_done write
puts "eco_patch stage: [expr {[clock seconds] - $stage_start}] s"

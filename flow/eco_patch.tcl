source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
set_thread_count $back_end_threads
set stage_start [clock seconds]
file mkdir $layout_dir/reports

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
foreach item $eco_rewire {
  lassign $item name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch moves a pin of $name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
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

foreach inst $frozen_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $frozen_cells {
  $inst setPlacementStatus PLACED
}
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

set report [open $layout_dir/reports/eco_patch.rpt w]
puts $report "start cells    $start_cells (fill excluded)"
puts $report "cells added    [llength $added]"
puts $report "spare cells    [llength $spares]"
puts $report "cells removed  $removed"
puts $report "nets emptied   $emptied"
puts $report "nets touched   $rerouted"
close $report
write_db $layout_dir/patch.odb
step_done write
puts "eco_patch stage: [expr {[clock seconds] - $stage_start}] s"

source [file join [file dirname [info script]] config.tcl]
set_thread_count $back_end_threads
set stage_start [clock seconds]
file mkdir $layout_dir/reports
set metal_start [setting METAL_START $root/build/eco/layout/6_final.odb]
set metal_plan [setting METAL_PLAN $layout_dir/patch_plan.tcl]

read_corner_libraries
read_db $metal_start
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $metal_plan
set start_cells [llength [$block getInsts]]

# Nets that an earlier patch made carry no escapes in their names, unlike those from the netlist.
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "the patch names net $name, which the layout lacks"
  }
  return $net
}

proc find_iterm {name pin} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names $name, which the layout lacks"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$name has no pin $pin"
  }
  return $iterm
}

# new nets, the old drivers moved off their data nets, then the spares' pins
set touched [dict create]
foreach name $metal_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "net $name is in the layout already"
  }
  odb::dbNet_create $block $name
}
set leaving [dict create]
proc move_pin {iterm net} {
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    dict set ::touched [$old_net getName] $old_net
    set box [$iterm getBBox]
    dict lappend ::leaving [$old_net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  $iterm disconnect
  $iterm connect $net
  dict set ::touched [$net getName] $net
}
foreach item $metal_moved {
  lassign $item name pin net_name
  move_pin [find_iterm $name $pin] [find_net $net_name]
}
foreach name $metal_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match spare_* $name]} {
    error "the patch takes $name, which is no spare of the layout"
  }
  $inst setDoNotTouch 0
}
foreach item $metal_pins {
  lassign $item name pin net_name
  move_pin [find_iterm $name $pin] [find_net $net_name]
}
foreach name $metal_spares {
  [$block findInst $name] setDoNotTouch 1
}

if {[llength [$block getInsts]] != $start_cells} {
  error "the patch changed the cell count from $start_cells to [llength [$block getInsts]]"
}
set touched_file [open $layout_dir/touched_nets.tcl w]
puts $touched_file "set metal_touched [list [dict keys $touched]]"
puts $touched_file "set metal_spares [list $metal_spares]"
puts $touched_file "set metal_leaving [list $leaving]"
close $touched_file
set touched_file [open $layout_dir/reports/touched_nets.txt w]
puts $touched_file [join [dict keys $touched] "\n"]
close $touched_file
puts "patch: [llength $metal_spares] spares taken, [llength $metal_moved] drivers moved, [dict size $touched] nets touched"
write_db $layout_dir/patch.odb
puts "metal_patch stage: [expr {[clock seconds] - $stage_start}] s"

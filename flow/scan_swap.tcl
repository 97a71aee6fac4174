# the kit's scan_replace fails once the grid is built, so the swap is done in the database
set db [ord::get_db]
set block [ord::get_db_block]
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]
  if {$twin eq "NULL" || $twin eq ""} {
    error "no scan twin [dict get $scan_twins $master_name] in the cell views"
  }

  # the twin has two more pins, so it takes the place of a new instance
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  dict for {pin net} $nets {
    set iterm [$scan_inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      error "scan twin [$twin getName] has no pin $pin"
    }
    $iterm connect $net
  }
  dict incr swapped "$master_name -> [$twin getName]"
}
dict for {pair count} $swapped {
  puts "scan swap: $pair $count"
}

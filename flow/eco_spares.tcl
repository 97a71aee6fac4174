set core [$block getCoreArea]
lassign $spare_grid columns rows
set tile_width [expr {([$core xMax] - [$core xMin]) / $columns}]
set tile_height [expr {([$core yMax] - [$core yMin]) / $rows}]
set tiles [dict create]
foreach inst $frozen_cells {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set key [list [expr {($x - [$core xMin]) / $tile_width}] [expr {($y - [$core yMin]) / $tile_height}]]
  if {![dict exists $tiles $key]} {
    dict set tiles $key {0 0 0}
  }
  lassign [dict get $tiles $key] count sum_x sum_y
  dict set tiles $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set filled 0
set total 0
dict for {key entry} $tiles {
  if {[lindex $entry 0] >= $spare_tile_minimum} {
    incr filled
    incr total [lindex $entry 0]
  }
}
set mean [expr {double($total) / $filled}]

set spares {}
set step [expr {round($spare_step * $dbu)}]
set tie_master [$db findMaster $spare_tie]
foreach key [lsort [dict keys $tiles]] {
  lassign [dict get $tiles $key] count sum_x sum_y
  if {$count < $spare_tile_minimum} {
    continue
  }
  set clusters [expr {$count > $spare_dense * $mean ? 2 : 1}]
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set prefix "spare_[lindex $key 0]_[lindex $key 1]_$cluster"
    set x [expr {$sum_x / $count + $cluster * $tile_width / 4}]
    set y [expr {$sum_y / $count}]
    set tied [odb::dbNet_create $block ${prefix}_tied]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm $spare_tie_pin] connect $tied
    lappend spares $tie
    set members [list $tie]
    foreach master_name [concat $spare_masters $spare_flops] {
      set master [$db findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ {}} $master_name]]
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          $iterm connect $tied
        }
      }
      lappend spares $inst
      lappend members $inst
    }
    set offset 0
    foreach inst $members {
      $inst setLocation [expr {$x + $offset}] $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr offset $step
    }
  }
}
puts "spares: [llength $spares] cells with their tie cells, in tiles of $filled with standard cells (mean $mean cells)"

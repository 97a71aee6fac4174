set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# banks by index, the pool by its unit
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $bank_pattern $name -> index]} {
    dict set macros $index $inst
  } elseif {[regexp $pool_pattern $name]} {
    dict set macros pool $inst
  } else {
    error "macro $name belongs to no bank and not to the pool"
  }
}
set expected 0
foreach {row edge orient members} $macro_rows {
  incr expected [llength $members]
}
if {[dict size $macros] != $expected} {
  error "found [dict size $macros] of the $expected macros: [dict keys $macros]"
}

# three columns, the outer ones flush with the core edges
set bank_inst [dict get $macros 0]
set macro_width [expr {double([[$bank_inst getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[$bank_inst getMaster] getHeight]) / $dbu}]
set column_x [list $core_llx \
  [expr {$core_llx + round(($core_urx - $core_llx - $macro_width) / 2 / $site_width) * $site_width}] \
  [expr {$core_urx - $macro_width}]]
set gap_west [list [expr {[lindex $column_x 0] + $macro_width}] [lindex $column_x 1]]
set gap_east [list [expr {[lindex $column_x 1] + $macro_width}] [lindex $column_x 2]]

# two rows a band, pin edges facing the channel between them
set row_y [dict create \
  N1 [expr {$core_ury - $macro_height}] \
  N2 [expr {$core_ury - 2 * $macro_height - $channel}] \
  S2 [expr {$core_lly + $macro_height + $channel}] \
  S1 $core_lly]
foreach {row edge orient members} $macro_rows {
  set y [dict get $row_y $row]
  foreach key $members x $column_x {
    set inst [dict get $macros $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}
set spine [list [expr {[dict get $row_y S2] + $macro_height}] [dict get $row_y N2]]

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The placer fills the gap columns of the bands, which carry the pins and the bank buses. The
# ends of the channels next to them are kept free too, because every bus of the middle banks turns
# there and the registers that crowd them leave too few Metal3 tracks.
if {$gap_blockage} {
  foreach gap [list $gap_west $gap_east] {
    foreach band [list [list $core_lly [lindex $spine 0]] [list [lindex $spine 1] $core_ury]] {
      create_blockage -region [list [lindex $gap 0] [lindex $band 0] [lindex $gap 1] [lindex $band 1]] -soft
    }
    foreach {lower upper} {S1 S2 N2 N1} {
      set low [expr {[dict get $row_y $lower] + $macro_height}]
      set high [dict get $row_y $upper]
      create_blockage -region [list [expr {[lindex $gap 0] - $channel_end}] $low [lindex $gap 0] $high] -soft
      create_blockage -region [list [lindex $gap 1] $low [expr {[lindex $gap 1] + $channel_end}] $high] -soft
    }
  }
}

set pin_sides [list \
  left:[lindex $spine 0]-[lindex $spine 1] $pins_west \
  right:[lindex $spine 0]-[lindex $spine 1] $pins_east \
  top:[lindex $gap_west 0]-[lindex $gap_west 1] $pins_north_west_gap \
  top:[lindex $gap_east 0]-[lindex $gap_east 1] $pins_north_east_gap \
  bottom:[lindex $gap_west 0]-[lindex $gap_west 1] $pins_south_west_gap \
  bottom:[lindex $gap_east 0]-[lindex $gap_east 1] $pins_south_east_gap]

# every port on exactly one side
set sides [dict create]
foreach {region patterns} $pin_sides {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {[dict exists $sides $name]} {
        error "port $name is on two sides"
      }
      dict set sides $name $region
      lappend names $name
    }
  }
  if {$names eq ""} {
    error "no port for $region"
  }
  set_io_pin_constraint -pin_names $names -region $region
}
foreach port [get_ports *] {
  if {![dict exists $sides [get_full_name $port]]} {
    error "port [get_full_name $port] has no side"
  }
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout

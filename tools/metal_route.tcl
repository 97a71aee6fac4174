# layer ranges of single nets, antenna repair by metal alone and the wiring check for the
# metal-only route, which OpenROAD's commands lack; read by flow/metal_hooks.tcl

proc hold_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# antenna violations are cured with metal bridges alone, since no diode may be added
set metal_route_options {-bridge_antennas}

# opens, dead ends, loops and joints of the wiring by metal alone
proc wiring_faults {args} {
  return [check_wiring {*}$args]
}

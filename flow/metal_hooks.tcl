# The router's own options and checks for the metal-only route, with their defaults. Holding single
# nets to a range of layers and curing antennas without cells are the router's own options: without
# them the branches are free to use every layer, and the cell count check stops a route that adds a
# diode. The wiring check by metal alone has no default, so a flow without it stops.
# tools/metal_route.tcl defines them for this project's router. Sourced by flow/metal_route.tcl and
# flow/wire_prune_selftest.tcl.
proc hold_net_layers {layers nets} {}
# the count of opens, dead ends and loops in the wiring by metal alone, from the router's own check
proc wiring_faults {args} {
  error "no wiring check: tools/metal_route.tcl does not define wiring_faults"
}
set metal_route_options {}
if {[file exists $root/tools/metal_route.tcl]} {
  source $root/tools/metal_route.tcl
}

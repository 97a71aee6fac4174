# A net's wire path by path: decoding into items, writing them back with a type for each path, and
# the pruning of redundant branches. Sourced by flow/metal_route.tcl and
# flow/wire_prune_selftest.tcl.
#
# Redundant branches of the metal-only route. Held to Metal4, the router does not count a touched
# net's fixed Metal5 and Via4 wire as a connection, so it joins the net's pins again on Metal3 and
# Metal4 along the fixed trunk (run 23: 600 um of new Metal3 beside the Metal5 trunk of cause 0).
# Those paths close loops: the pins are joined without them. This file removes, net by net, every
# new path whose removal leaves all pins of the net joined, longest first. Paths that were fixed
# before the route are never removed. A net whose model does not join all its pins before pruning,
# or whose wire has junctions or a port, is left as routed and listed.

# the items of a wire in the order of its encoding: each path's start, points, vias and patches
proc decode_wire {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      lappend items [list path [$decoder getLayer]]
    } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
      lappend items [list junction [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$op == $::odb::dbWireDecoder_SHORT} {
      lappend items [list short [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$op == $::odb::dbWireDecoder_VWIRE} {
      lappend items [list virtual [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lappend items [list point {*}[$decoder getPoint]]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lappend items [list point_ext {*}[$decoder getPoint_ext]]
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      lappend items [list via [$decoder getVia]]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      lappend items [list tech_via [$decoder getTechVia]]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lappend items [list rect {*}[$decoder getRect]]
    } elseif {$op == $::odb::dbWireDecoder_ITERM} {
      lappend items [list iterm [$decoder getITerm]]
    } elseif {$op == $::odb::dbWireDecoder_BTERM} {
      lappend items [list bterm [$decoder getBTerm]]
    } else {
      error "wire of [[$wire getNet] getName]: opcode $op is not handled"
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $items
}

# each path's type: FIXED, or ROUTED where one of its points lies in one of the boxes
proc path_types {items boxes} {
  set types {}
  set current -1
  foreach item $items {
    set kind [lindex $item 0]
    if {$kind in {path junction short virtual}} {
      incr current
      lappend types FIXED
    } elseif {$kind in {point point_ext}} {
      lassign [lrange $item 1 2] x y
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lset types $current ROUTED
        }
      }
    }
  }
  return $types
}

proc encode_wire {wire items types} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set current -1
  foreach item $items {
    set kind [lindex $item 0]
    set arguments [lrange $item 1 end]
    switch $kind {
      path -
      junction {
        $encoder newPath [lindex $arguments 0] [lindex $types [incr current]]
      }
      short {
        $encoder newPathShort [lindex $arguments 0] [lindex $arguments 1] [lindex $types [incr current]]
      }
      virtual {
        $encoder newPathVirtualWire [lindex $arguments 0] [lindex $arguments 1] [lindex $types [incr current]]
      }
      point -
      point_ext {
        $encoder addPoint {*}$arguments
      }
      via {
        $encoder addVia {*}$arguments
      }
      tech_via {
        $encoder addTechVia {*}$arguments
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        $encoder addITerm {*}$arguments
      }
      bterm {
        $encoder addBTerm {*}$arguments
      }
    }
  }
  $encoder end
  odb::delete_dbWireEncoder $encoder
}

# the paths of a decoded wire: each a list of its items, the first being the path's start
proc wire_paths {items} {
  set paths {}
  set current {}
  foreach item $items {
    if {[lindex $item 0] in {path junction short virtual}} {
      if {$current ne ""} {
        lappend paths $current
      }
      set current [list $item]
    } else {
      lappend current $item
    }
  }
  if {$current ne ""} {
    lappend paths $current
  }
  return $paths
}

# a path's text with names in place of objects, equal for equal paths in one session
proc path_signature {path} {
  set words {}
  foreach item $path {
    set kind [lindex $item 0]
    switch $kind {
      path {
        lappend words [list path [[lindex $item 1] getName]]
      }
      via -
      tech_via {
        lappend words [list via [[lindex $item 1] getName]]
      }
      default {
        lappend words $item
      }
    }
  }
  return [join $words ";"]
}

# A path's shapes as {layer x0 y0 x1 y1}: centre lines between its points, vias as points on both
# of their layers, patches as boxes (a path's first point alone is no shape: a patch hangs from it).
# Two shapes join only where they share a point, so that the model never joins what the metal does
# not: the router's own joins are on the centre lines, and patches join nothing. Returns
# {shapes length_dbu patch_only anchor}, the anchor being the first point as a shape; a junction
# start makes it return an empty shape list.
proc path_shapes {path} {
  set shapes {}
  set length 0
  set patch_only 1
  set layer ""
  set last {}
  set anchor {}
  foreach item $path {
    set kind [lindex $item 0]
    switch $kind {
      path {
        set layer [lindex $item 1]
      }
      junction -
      short -
      virtual {
        return [list {} 0 0 {}]
      }
      point -
      point_ext {
        lassign [lrange $item 1 2] x y
        if {$last eq ""} {
          set anchor [list [$layer getName] $x $y $x $y]
        } else {
          lassign $last lx ly
          lappend shapes [list [$layer getName] [expr {min($x, $lx)}] [expr {min($y, $ly)}] \
            [expr {max($x, $lx)}] [expr {max($y, $ly)}]]
          set length [expr {$length + abs($x - $lx) + abs($y - $ly)}]
          set patch_only 0
        }
        set last [list $x $y]
      }
      via -
      tech_via {
        set via [lindex $item 1]
        lassign $last x y
        foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
          lappend shapes [list [$side getName] $x $y $x $y]
        }
        set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        set patch_only 0
      }
      rect {
        lassign $last x y
        lassign [lrange $item 1 4] dx0 dy0 dx1 dy1
        lappend shapes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    }
  }
  return [list $shapes $length $patch_only $anchor]
}

# the pin shapes of an instance pin, placed
proc pin_shapes {iterm} {
  set transform [[$iterm getInst] getTransform]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $shapes
}

proc shapes_touch {a b} {
  foreach sa $a {
    lassign $sa la ax0 ay0 ax1 ay1
    foreach sb $b {
      lassign $sb lb bx0 by0 bx1 by1
      if {$la eq $lb && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
        return 1
      }
    }
  }
  return 0
}

# are all pin nodes (0 .. pins-1) joined through nodes that are neither removed nor patches
proc pins_joined {neighbours pins removed patches} {
  set seen [dict create 0 1]
  set queue {0}
  while {$queue ne ""} {
    set queue [lassign $queue node]
    foreach next [lindex $neighbours $node] {
      if {![dict exists $seen $next] && ![dict exists $removed $next] && ![dict exists $patches $next]} {
        dict set seen $next 1
        lappend queue $next
      }
    }
  }
  for {set pin 0} {$pin < $pins} {incr pin} {
    if {![dict exists $seen $pin]} {
      return 0
    }
  }
  return 1
}

# The model of one net: {status paths nodes neighbours pins patches}. The first nodes are the
# pins, then one for each path: {shapes length patch_only kind anchor}, kind old (fixed before the
# route, from old_signatures), patch or new. Status is ok or why the net cannot be modelled.
proc net_model {net old_signatures} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [list "no wire"]
  }
  if {[llength [$net getBTerms]] > 0} {
    return [list "has a port"]
  }
  set paths [wire_paths [decode_wire $wire]]
  set nodes {}
  foreach iterm [$net getITerms] {
    lappend nodes [list [pin_shapes $iterm] 0 0 pin {}]
  }
  set pins [llength $nodes]
  set old [dict create]
  foreach signature $old_signatures {
    dict set old $signature 1
  }
  foreach path $paths {
    lassign [path_shapes $path] shapes length patch_only anchor
    if {$shapes eq ""} {
      return [list "has junctions"]
    }
    set kind [expr {[dict exists $old [path_signature $path]] ? "old" : ($patch_only ? "patch" : "new")}]
    lappend nodes [list $shapes $length $patch_only $kind $anchor]
  }
  set count [llength $nodes]
  set neighbours [lrepeat $count {}]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[shapes_touch [lindex $nodes $i 0] [lindex $nodes $j 0]]} {
        lset neighbours $i [concat [lindex $neighbours $i] $j]
        lset neighbours $j [concat [lindex $neighbours $j] $i]
      }
    }
  }
  set patches [dict create]
  for {set i $pins} {$i < $count} {incr i} {
    if {[lindex $nodes $i 2]} {
      dict set patches $i 1
    }
  }
  return [list ok $paths $nodes $neighbours $pins $patches]
}

# writes a net's wire again without the paths whose nodes are in removed
proc write_without {net paths pins removed} {
  set items {}
  set index $pins
  foreach path $paths {
    if {![dict exists $removed $index]} {
      set items [concat $items $path]
    }
    incr index
  }
  encode_wire [$net getWire] $items [lrepeat [llength [path_types $items {}]] ROUTED]
}

# Prunes one net's wire. old_signatures: the fixed paths before the route. Returns
# {status removed_paths removed_dbu}, status pruned, kept (nothing to remove) or a reason.
proc prune_net_wire {net old_signatures} {
  lassign [net_model $net $old_signatures] status paths nodes neighbours pins patches
  if {$status ne "ok"} {
    return [list $status 0 0]
  }
  set count [llength $nodes]
  set removed [dict create]
  if {![pins_joined $neighbours $pins $removed $patches]} {
    return [list "pins not joined in the model" 0 0]
  }
  set candidates {}
  for {set i $pins} {$i < $count} {incr i} {
    if {[lindex $nodes $i 3] eq "new"} {
      lappend candidates [list $i [lindex $nodes $i 1]]
    }
  }
  set removed_dbu 0
  foreach candidate [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $candidates]] {
    lassign $candidate i length
    dict set removed $i 1
    if {[pins_joined $neighbours $pins $removed $patches]} {
      set removed_dbu [expr {$removed_dbu + $length}]
    } else {
      dict unset removed $i
    }
  }
  # a new patch stays where its anchor lies on a path or pin that stays
  for {set i $pins} {$i < $count} {incr i} {
    if {[lindex $nodes $i 3] ne "patch"} {
      continue
    }
    set anchor [list [lindex $nodes $i 4]]
    set kept 0
    for {set j 0} {$j < $count && !$kept} {incr j} {
      if {![dict exists $removed $j] && ![dict exists $patches $j] && [shapes_touch $anchor [lindex $nodes $j 0]]} {
        set kept 1
      }
    }
    if {!$kept} {
      dict set removed $i 1
    }
  }
  if {[dict size $removed] == 0} {
    return [list kept 0 0]
  }
  write_without $net $paths $pins $removed
  return [list pruned [dict size $removed] $removed_dbu]
}

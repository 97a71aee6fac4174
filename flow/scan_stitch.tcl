set block [ord::get_db_block]
set db [ord::get_db]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# clock port behind buffers, inverters and clock gates
proc clock_root {net} {
  global clock_roots clock_gate_masters
  set start [$net getName]
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      dict set clock_roots $start $root
      return $root
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[lsearch -exact $clock_gate_masters [[$inst getMaster] getName]] >= 0} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      error "clock net $start passes through logic at [$inst getName]"
    }
  }
  error "clock net $start has no port within 64 cells"
}

# registers, tie cells and ports within a few gates ahead of a net
proc fan_in {net depth} {
  global domain_of
  set found {}
  set driver [net_driver $net]
  if {$driver eq ""} {
    foreach port [$net getBTerms] {
      lappend found port
    }
    return $found
  }
  set inst [$driver getInst]
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $domain_of $name]} {
    return [list [dict get $domain_of $name]]
  }
  if {[string match *tie* $master]} {
    return [list tie]
  }
  if {$depth == 0 || [[$inst getMaster] isBlock]} {
    return {}
  }
  foreach input [signal_inputs $inst] {
    lappend found {*}[fan_in [$input getNet] [expr {$depth - 1}]]
  }
  return $found
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock domain
set clock_roots [dict create]
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {[lsearch -exact $scan_clocks $root] < 0} {
    error "flop [$inst getName] is clocked from $root, not a scan clock"
  }
  dict lappend domains $root $inst
  dict set domain_of [$inst getName] $root
}

# first stages of synchronizers: fed from another domain, a port or a constant, with a second stage behind
set first_stages [dict create]
dict for {root flops} $domains {
  foreach inst $flops {
    set second ""
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    foreach load [$q_net getITerms] {
      set load_inst [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [dict exists $domain_of [$load_inst getName]]
          && [dict get $domain_of [$load_inst getName]] eq $root} {
        set second $load_inst
      }
    }
    if {$second eq ""} {
      continue
    }
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} {
      continue
    }
    set sources [lsort -unique [fan_in $data_net $sync_depth]]
    if {[llength [lsearch -all -inline -not -exact $sources $root]] > 0} {
      dict set first_stages [$inst getName] $second
    }
  }
}

# chain count from the flop count of each domain
set scan_ports [llength [get_ports scan_in*]]
foreach limit [list $chain_aim $chain_max] {
  set needed 0
  dict for {root flops} $domains {
    incr needed [expr {int(ceil([llength $flops] / double($limit)))}]
  }
  if {$needed <= $scan_ports} {
    break
  }
}
if {$needed > $scan_ports} {
  error "scan needs $needed chains of at most $chain_max flops, the design has $scan_ports scan ports"
}

# each chain a strip by x, up its west half and down its east half
set chains {}
dict for {root flops} $domains {
  set count [expr {int(ceil([llength $flops] / double($limit)))}]
  set placed {}
  foreach inst $flops {
    lappend placed [concat [center $inst] [list $inst]]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $placed [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach entry [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]] {
      lappend order [lindex $entry 2]
    }
    foreach entry [lsort -integer -decreasing -index 1 [lrange $strip $half end]] {
      lappend order [lindex $entry 2]
    }
    lappend chains [list $root $order]
  }
}

# a first stage goes just ahead of its second stage, so it never ends a chain; runs of stages move together
set seconds {}
dict for {first second} $first_stages {
  lappend seconds [$second getName]
}
dict for {first second} $first_stages {
  if {[lsearch -exact $seconds $first] >= 0} {
    continue
  }
  set run [list [$block findInst $first]]
  set name $first
  while {[dict exists $first_stages $name] && [llength $run] <= [dict size $first_stages]} {
    set next [dict get $first_stages $name]
    lappend run $next
    set name [$next getName]
  }
  set last [lindex $run end]
  foreach member [lrange $run 0 end-1] {
    for {set c 0} {$c < [llength $chains]} {incr c} {
      set order [lindex $chains $c 1]
      set at [lsearch -exact $order $member]
      if {$at >= 0} {
        set chains [lreplace $chains $c $c [list [lindex $chains $c 0] [lreplace $order $at $at]]]
        break
      }
    }
  }
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set order [lindex $chains $c 1]
    set at [lsearch -exact $order $last]
    if {$at >= 0} {
      set chains [lreplace $chains $c $c [list [lindex $chains $c 0] [linsert $order $at {*}[lrange $run 0 end-1]]]]
      break
    }
  }
}

# the lowest port numbers, matched to the chains in order of x
set chain_starts {}
for {set c 0} {$c < [llength $chains]} {incr c} {
  lappend chain_starts [list $c [lindex [center [lindex $chains $c 1 0]] 0]]
}
set port_x {}
for {set port 0} {$port < [llength $chains]} {incr port} {
  lappend port_x [list $port [[[$block findBTerm "scan_in\[$port\]"] getBBox] xMin]]
}
set port_x [lsort -integer -index 1 $port_x]

set scan_enable [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $scan_buffer]
set report [open $layout_dir/reports/scan_chains.rpt w]
puts $report "chains $needed of $scan_ports ports, at most $limit flops"
set chain_lines {}
foreach start [lsort -integer -index 1 $chain_starts] port_entry $port_x {
  set chain [lindex $start 0]
  set port [lindex $port_entry 0]
  set root [lindex $chains $chain 0]
  set order [lindex $chains $chain 1]

  set in_term [$block findBTerm "scan_in\[$port\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_term connect $previous
  }
  foreach inst $order {
    connect_pin $inst SCD $previous
    connect_pin $inst SCE $scan_enable
    set previous [output_net $inst Q]
  }

  # scan_out comes tied low from synthesis: its buffer takes the last Q, or a new one does
  set out_term [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_term getNet]
  set driver [expr {$out_net eq "NULL" ? "" : [net_driver $out_net]}]
  if {$driver ne "" && [llength [$out_net getITerms]] == 1 && [llength [signal_inputs [$driver getInst]]] == 1} {
    set buffer_input [lindex [signal_inputs [$driver getInst]] 0]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    if {$out_net ne "NULL"} {
      $out_term disconnect
    }
    set out_net [odb::dbNet_create $block "scan_out_$port"]
    $out_term connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
    set pin_box [$out_term getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
  }
  lappend chain_lines [list $port [format "scan_in\[%d\] %-9s %4d flops  %s ... %s" $port $root [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]]
}
foreach line [lsort -integer -index 0 $chain_lines] {
  puts $report [lindex $line 1]
}
close $report

dict for {root flops} $domains {
  puts "scan: $root [llength $flops] flops"
}
puts "scan: $needed chains stitched, [expr {$scan_ports - $needed}] scan ports tied low"

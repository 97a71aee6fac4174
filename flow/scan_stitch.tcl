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

# share class of each flop, from the table of scripts/share_classes.py
set names_file $layout_dir/reports/scan_flops.txt
set classes_file $layout_dir/reports/scan_flop_classes.txt
set pairs_file $layout_dir/reports/scan_class_pairs.txt
set channel [open $names_file w]
dict for {root flops} $domains {
  foreach inst $flops {
    puts $channel [$inst getName]
  }
}
close $channel
exec {*}$share_classifier --names $names_file --out $classes_file --pairs $pairs_file
set class_of [dict create]
set channel [open $classes_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+) (\S+)$} $line -> class name]} {
    dict set class_of $name $class
  }
}
close $channel
set allowed [dict create]
set channel [open $pairs_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^(\S+) (\S+)$} $line -> neighbour class]} {
    dict set allowed "$neighbour $class" 1
  }
}
close $channel

proc share_class {inst} {
  global class_of
  set name [$inst getName]
  if {![dict exists $class_of $name]} {
    error "no share class for $name"
  }
  return [dict get $class_of $name]
}

# the classifier lists every allowed link between two classes, neighbour first
proc joins_shares {neighbour class} {
  global allowed
  return [expr {![dict exists $allowed "$neighbour $class"]}]
}

# Key registers share a segment with their share's other registers, since they must not follow
# each other. Every other class has segments of its own.
proc segment_of {class} {
  if {[string match */key $class]} {
    return [lindex [split $class /] 0]
  }
  return $class
}

# A run of one class goes up and down in columns, taken in the order given. The column count
# balances the climb of each column against the sideways steps within one.
proc snake {entries} {
  set count [llength $entries]
  set xs [lsort -integer [lmap entry $entries {lindex $entry 0}]]
  set ys [lsort -integer [lmap entry $entries {lindex $entry 1}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]
  set columns [expr {max(1, min($count / 2, int(round(sqrt($count * double($width) / (3.0 * $height))))))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $entries [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 1 $part] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# synchronizer stages stay where they are, since they move next to each other below
set stages [dict create]
dict for {first second} $first_stages {
  dict set stages $first 1
  dict set stages [$second getName] 1
}

# Each domain's flops form one sequence, segment after segment, each by x and in the opposite
# direction to the one before, with class none last. The sequence is cut into the chains, and each
# chain's run of one segment is ordered on its own.
set chains {}
dict for {root flops} $domains {
  set count [expr {int(ceil([llength $flops] / double($limit)))}]
  set by_class [dict create]
  set pool {}
  set kept {}
  foreach inst $flops {
    set entry [concat [center $inst] [list $inst]]
    set class [share_class $inst]
    if {$class ne "none"} {
      dict lappend by_class [segment_of $class] $entry
    } elseif {[dict exists $stages [$inst getName]]} {
      lappend kept $entry
    } else {
      lappend pool $entry
    }
  }
  set classes [lsort [dict keys $by_class]]
  set sequence {}
  set turn 0
  foreach class $classes {
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    lappend sequence {*}[lsort -integer $direction -index 0 [dict get $by_class $class]]
    incr turn
  }
  set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
  lappend sequence {*}[lsort -integer $direction -index 0 [concat $pool $kept]]
  set total [llength $sequence]
  for {set chain 0} {$chain < $count} {incr chain} {
    set order {}
    set run {}
    set run_class ""
    foreach entry [lrange $sequence [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]] {
      set class [segment_of [share_class [lindex $entry 2]]]
      if {$class ne $run_class && [llength $run] > 0} {
        lappend order {*}[snake $run]
        set run {}
      }
      set run_class $class
      lappend run $entry
    }
    lappend order {*}[snake $run]
    lappend chains [list $root $order]
  }
}

# Where two neighbours join shares, the nearest flop that joins neither goes between them, from the
# same chain where one fits and from another chain of the domain otherwise.
set separators [dict create]
for {set c 0} {$c < [llength $chains]} {incr c} {
  set root [lindex $chains $c 0]
  set others {}
  for {set d 0} {$d < [llength $chains]} {incr d} {
    if {$d != $c && [lindex $chains $d 0] eq $root} {
      lappend others $d
    }
  }
  set at 1
  while {$at < [llength [lindex $chains $c 1]]} {
    set order [lindex $chains $c 1]
    set before [share_class [lindex $order $at-1]]
    set after [share_class [lindex $order $at]]
    if {![joins_shares $before $after]} {
      incr at
      continue
    }
    lassign [center [lindex $order $at-1]] x y
    set best ""
    foreach d [concat [list $c] $others] {
      set other [lindex $chains $d 1]
      set length [llength $other]
      for {set index 0} {$index < $length} {incr index} {
        if {$d == $c && ($index == $at - 1 || $index == $at)} {
          continue
        }
        set inst [lindex $other $index]
        set name [$inst getName]
        if {[dict exists $stages $name] || [dict exists $separators $name]} {
          continue
        }
        set class [share_class $inst]
        if {[joins_shares $before $class] || [joins_shares $class $after]} {
          continue
        }
        if {$index > 0 && $index < $length - 1
            && [joins_shares [share_class [lindex $other $index-1]] [share_class [lindex $other $index+1]]]} {
          continue
        }
        lassign [center $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $d $index $inst]
        }
      }
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      error "no flop fits between [[lindex $order $at-1] getName] and [[lindex $order $at] getName]"
    }
    lassign $best distance d index inst
    set chains [lreplace $chains $d $d [list $root [lreplace [lindex $chains $d 1] $index $index]]]
    if {$d == $c && $index < $at} {
      incr at -1
    }
    set chains [lreplace $chains $c $c [list $root [linsert [lindex $chains $c 1] $at $inst]]]
    dict set separators [$inst getName] 1
    incr at 2
  }
}
puts "scan: [dict size $separators] flops moved between neighbours that join shares"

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

# A register of the late group at a chain's end would put the port budgets on its late clock, so
# the nearest flop of the domain that can leave its place takes the end, from any chain.
proc late_register {inst} {
  foreach pattern $::late_registers {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc link_ok {previous next} {
  return [expr {$previous eq "" || $next eq "" || ![joins_shares [share_class $previous] [share_class $next]]}]
}

set late_ends 0
for {set c 0} {$c < [llength $chains]} {incr c} {
  foreach end {0 end} {
    lassign [lindex $chains $c] root order
    set end_inst [lindex $order $end]
    if {![late_register $end_inst]} {
      continue
    }
    lassign [center $end_inst] end_x end_y
    set best ""
    for {set d 0} {$d < [llength $chains]} {incr d} {
      lassign [lindex $chains $d] donor_root donor
      if {$donor_root ne $root} {
        continue
      }
      for {set at 0} {$at < [llength $donor]} {incr at} {
        set inst [lindex $donor $at]
        if {[late_register $inst] || ($d == $c && $inst eq [lindex $order [expr {$end eq "0" ? "end" : 0}]])} {
          continue
        }
        set ok [expr {$end eq "0" ? [link_ok $inst $end_inst] : [link_ok $end_inst $inst]}]
        if {!$ok || ![link_ok [lindex $donor $at-1] [lindex $donor $at+1]]} {
          continue
        }
        # the donor's own ends stay off the late group too
        if {($at == 0 && [late_register [lindex $donor 1]]) || ($at == [llength $donor] - 1 && [late_register [lindex $donor end-1]])} {
          continue
        }
        lassign [center $inst] x y
        set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $d $at]
        }
      }
    }
    if {$best eq ""} {
      error "no flop can take the end of a $root chain from [$end_inst getName]"
    }
    lassign $best distance d at
    set donor [lindex $chains $d 1]
    set inst [lindex $donor $at]
    set chains [lreplace $chains $d $d [list $root [lreplace $donor $at $at]]]
    set order [lindex $chains $c 1]
    set order [expr {$end eq "0" ? [linsert $order 0 $inst] : [linsert $order end $inst]}]
    set chains [lreplace $chains $c $c [list $root $order]]
    incr late_ends
  }
}
puts "scan: $late_ends chain ends taken from late registers"

# every chain within its limit, and no link between two share classes
set micron [$block getDbUnitsPerMicron]
foreach chain $chains {
  lassign $chain root order
  if {[llength $order] > $chain_max} {
    error "a $root chain has [llength $order] flops, more than $chain_max"
  }
  for {set at 1} {$at < [llength $order]} {incr at} {
    set previous [lindex $order $at-1]
    set inst [lindex $order $at]
    if {[joins_shares [share_class $previous] [share_class $inst]]} {
      error "scan link [$previous getName] -> [$inst getName] joins classes [share_class $previous] and [share_class $inst]"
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
# the chains are cut for the aim, and the flops moved between shares can take one past it
puts $report "chains $needed of $scan_ports ports, at most $chain_max flops"
set class_report [open $layout_dir/reports/scan_classes.rpt w]
puts $class_report "port  clock      flops  length_um  classes in chain order"
set class_lines {}
set total_length 0.0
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

  # runs of one class and the flop-to-flop length, for the class report
  set runs {}
  set length 0
  set previous_center ""
  foreach inst $order {
    set class [segment_of [share_class $inst]]
    if {[llength $runs] > 0 && [lindex $runs end 0] eq $class} {
      lset runs end 1 [expr {[lindex $runs end 1] + 1}]
    } else {
      lappend runs [list $class 1]
    }
    set here [center $inst]
    if {$previous_center ne ""} {
      incr length [expr {abs([lindex $here 0] - [lindex $previous_center 0]) + abs([lindex $here 1] - [lindex $previous_center 1])}]
    }
    set previous_center $here
  }
  set total_length [expr {$total_length + double($length) / $micron}]
  lappend class_lines [list $port [format "%4d  %-9s %5d  %9.0f  %s" $port $root [llength $order] \
    [expr {double($length) / $micron}] [join [concat {*}$runs]]]]
}
foreach line [lsort -integer -index 0 $chain_lines] {
  puts $report [lindex $line 1]
}
close $report
foreach line [lsort -integer -index 0 $class_lines] {
  puts $class_report [lindex $line 1]
}
puts $class_report [format "total flop-to-flop length %.0f um" $total_length]
close $class_report

dict for {root flops} $domains {
  puts "scan: $root [llength $flops] flops"
}
puts "scan: $needed chains stitched, [expr {$scan_ports - $needed}] scan ports tied low"
puts [format "scan: flop-to-flop length %.0f um at the first placement" $total_length]

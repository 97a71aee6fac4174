source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set stage_start [clock seconds]

proc required {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [required $name]
  if {![file isfile $path]} {
    error "$name: no file $path"
  }
  return $path
}

# inputs
set database [input_file PERIOD_DB]
set spef_files [dict create slow [input_file PERIOD_SPEF_SLOW] fast [input_file PERIOD_SPEF_FAST]]
set sdc [input_file PERIOD_SDC]
set out_dir [required PERIOD_OUT]
set slack_limit [setting PERIOD_SLACK_LIMIT 0]
file mkdir $out_dir

# design and scenes
# The port budgets take their reference pin from the clock arrivals of every scene of the mode, so
# the functional mode is timed at the slow corner alone, as the sign-off times it there.
set scenes {
  func_slow  func  slow
  shift_slow shift slow
  shift_fast shift fast
}
read_corner_libraries
read_db $database
set ::clock_tree_built 1
set_mode func
set_mode shift
define_scenes [scene_names]

# The files are the sign-off's own, already scaled for their corner, so they are read as they are
# and not through read_corner_spef, which would scale them a second time.
foreach {name mode speed} $scenes {
  read_spef -corner $name [dict get $spef_files $speed]
}

# Only drivers without loads may lack parasitics (the free spares' outputs, unread and unchained
# scan ports), so that a file of another layout stops here.
set annotation_report $out_dir/unannotated.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set channel [open $annotation_report]
set section unannotated
set unloaded 0
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {[regexp {^Found (\d+) (partially )?unannotated} $line match count partial]} {
    set section [expr {$partial eq "" ? "unannotated" : "partial"}]
    if {$partial ne "" && $count > 0} {
      error "$count drivers have parasitics in part only, see $annotation_report"
    }
    continue
  }
  if {$line eq ""} {
    continue
  }
  set driver [get_pins -quiet $line]
  if {$driver eq ""} {
    set driver [get_ports -quiet $line]
  }
  if {$driver eq "" || $section ne "unannotated"} {
    error "unexpected line in $annotation_report: $line"
  }
  set net [get_nets -quiet -of_objects $driver]
  set pins [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
  set ports [expr {$net eq "" ? 0 : [llength [get_ports -quiet -of_objects $net]]}]
  if {$pins + $ports > 1} {
    error "driver $line of a loaded net has no parasitics"
  }
  incr unloaded
}
close $channel
puts "period timing: $unloaded drivers without parasitics, none of them loaded"

# The port budgets take the mean clock arrival when the constraints are read, so they are read
# once, on the extracted wires.
read_modes
puts "period timing: inputs read in [expr {[clock seconds] - $stage_start}] s"

# worst setup and hold of every scene
set summary $out_dir/summary.rpt
file delete $summary
report_scenes period $summary

# worst failing path of each endpoint, one scene at a time
proc path_kind {path_end} {
  if {[$path_end is_path_delay]} {
    return bound
  }
  if {[$path_end is_gated_clock]} {
    return gating
  }
  if {[$path_end is_output_delay]} {
    return output
  }
  if {[$path_end check_role] eq "recovery"} {
    return recovery
  }
  if {[get_property [get_property $path_end startpoint] is_port]} {
    return input
  }
  return register
}

# a path that ends at no clocked pin has no clock
proc clock_name {clock} {
  if {$clock eq "" || [catch {get_name $clock} name] || $name eq ""} {
    return none
  }
  return $name
}

set worst [dict create]
set scene_rows [dict create]
foreach {name mode speed} $scenes {
  set scene_worst [dict create]
  foreach path_end [find_timing_paths -path_delay max -scenes $name -group_path_count 10000000 \
                      -endpoint_path_count 1 -slack_max $slack_limit] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$slack >= $slack_limit} {
      continue
    }
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $scene_worst $endpoint] && [lindex [dict get $scene_worst $endpoint] 1] <= $slack} {
      continue
    }
    dict set scene_worst $endpoint [list $endpoint $slack \
      [get_full_name [get_property $path_end startpoint]] [path_kind $path_end] [$path_end path_group_name] \
      [clock_name [get_property $path_end startpoint_clock]] [clock_name [$path_end target_clk]] \
      $name]
  }
  dict set scene_rows $name $scene_worst
  dict for {endpoint row} $scene_worst {
    if {![dict exists $worst $endpoint] || [lindex [dict get $worst $endpoint] 1] > [lindex $row 1]} {
      dict set worst $endpoint $row
    }
  }
}

# worst path through a pin, as {slack endpoint}, or empty
proc through_path {pin scene_list} {
  set found {}
  foreach path_end [find_timing_paths -path_delay max -scenes $scene_list -through $pin \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [expr {[$path_end slack] * 1e9}]
    if {$found eq "" || $slack < [lindex $found 0]} {
      set found [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }
  return $found
}

# Every endpoint of the timer under the threshold must have a row, and every row an endpoint of
# the timer. The timer also lists the inputs of the two reset muxes, where the core_rst_n bound
# ends, as endpoints, and gives them the slack of the paths that pass them. Such a pin is accepted
# only where a path through it has exactly its slack.
set timer_count 0
set matched [dict create]
set passed {}
foreach pin [sta::endpoints] {
  set pin_slack [get_property $pin slack_max]
  if {$pin_slack >= $slack_limit} {
    continue
  }
  incr timer_count
  set name [get_full_name $pin]
  if {[dict exists $worst $name]} {
    dict set matched $name 1
    continue
  }
  lassign [through_path $pin [scene_names]] path_slack path_end
  if {$path_slack eq "" || $path_end eq $name || abs($path_slack - $pin_slack) > 1e-4} {
    error "endpoint $name: slack $pin_slack ns, and no path ends at it or passes it with that slack"
  }
  lappend passed [list $name $pin_slack $path_end]
}
dict for {name row} $worst {
  if {![dict exists $matched $name]} {
    error "$name has a row of [lindex $row 1] ns but is no endpoint of the timer under $slack_limit ns"
  }
}
set row_count [dict size $worst]
puts "period timing: $row_count failing endpoints, and [llength $passed] endpoints of the timer passed\
  by other paths, against the timer's $timer_count of [sta::endpoint_count]"
if {$row_count + [llength $passed] != $timer_count} {
  error "$row_count rows and [llength $passed] passed endpoints, the timer counts $timer_count"
}
if {$slack_limit == 0 && $row_count + [llength $passed] != [sta::endpoint_violation_count max]} {
  error "$row_count rows and [llength $passed] passed endpoints, the timer counts\
    [sta::endpoint_violation_count max] violations"
}

# With no threshold the rows of each scene, and the passed endpoints, must add up to the timer's
# own total.
foreach {name mode speed} $scenes {
  set scene_total 0.0
  dict for {endpoint row} [dict get $scene_rows $name] {
    set scene_total [expr {$scene_total + [lindex $row 1]}]
  }
  foreach entry $passed {
    lassign [through_path [get_pins [lindex $entry 0]] $name] path_slack
    if {$path_slack ne "" && $path_slack < 0} {
      set scene_total [expr {$scene_total + $path_slack}]
    }
  }
  set timer_total [total_negative_slack -max -scene $name]
  puts [format "period timing: %-10s %6d endpoints under %s ns, total %.4f ns, timer's total %.4f ns" \
    $name [dict size [dict get $scene_rows $name]] $slack_limit $scene_total $timer_total]
  if {$slack_limit == 0 && abs($scene_total - $timer_total) > 0.001 + 1e-6 * abs($timer_total)} {
    error "$name: the failing endpoints add up to $scene_total ns, the timer's total is $timer_total ns"
  }
}

# endpoint table, worst first
set rows [lsort -real -index 1 [dict values $worst]]
set table [open $out_dir/failing_endpoints.tsv w]
puts $table [join {endpoint slack_ns startpoint kind group start_clock end_clock scene} "\t"]
foreach row $rows {
  lset row 1 [format %.4f [lindex $row 1]]
  puts $table [join $row "\t"]
}
close $table

set report [open $summary a]
puts $report "sdc            $sdc"
puts $report "slack limit    $slack_limit ns"
puts $report "failing        $row_count of [sta::endpoint_count] endpoints"
if {$row_count > 0} {
  puts $report [format "worst          %.4f ns at %s" [lindex $rows 0 1] [lindex $rows 0 0]]
}
foreach entry $passed {
  puts $report [format "passed         %s %.4f ns, by a path to %s" {*}$entry]
}
close $report

# reports for the record
set scene_list [scene_names]
report_checks -path_delay max -scenes $scene_list -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 4 > $out_dir/worst_paths.rpt
report_checks -path_delay max -scenes $scene_list -group_path_count 10000000 -slack_max $slack_limit \
  -format full_clock_expanded -fields {fanout cap slew} -digits 4 > $out_dir/failing_paths.rpt
puts "period timing: [expr {[clock seconds] - $stage_start}] s"

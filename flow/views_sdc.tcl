source [file join [file dirname [info script]] config.tcl]
set_thread_count [setting VIEWS_THREADS 3]
set stage_start [clock seconds]

set view_corner [setting VIEWS_CORNER $corner]
set mode [setting VIEWS_MODE func]
set role [setting VIEWS_ROLE project]
set views_dir [setting VIEWS_DIR $root/build/views]
set work_dir [setting VIEWS_WORK $root/build/views_work]
set mode_sdc [setting VIEWS_SDC [dict get [list func $sdc shift $shift_sdc] $mode]]
set label ${mode}_${view_corner}_$role
file mkdir $views_dir $work_dir

# one corner's views of the cells and macros, parasitics of the views step
foreach lib [view_libraries $view_corner] {
  read_liberty $lib
}
read_db $layout_dir/6_final.odb
read_spef $views_dir/${top}_$view_corner.spef
set ::clock_tree_built 1

# Object handles of a recorded command are written back as plain SDC queries by their full names.
namespace eval resolve {
  variable commands {
    create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_transition
    set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis set_logic_zero
    set_logic_one set_disable_timing set_driving_cell set_input_transition set_load set_input_delay
    set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path group_path
    set_max_transition set_max_fanout set_max_capacitance set_sense set_data_check
  }
  variable queries {Port get_ports Pin get_pins Instance get_cells Clock get_clocks Net get_nets
    LibertyCell get_lib_cells LibertyPort get_lib_pins}
  variable records {}
  variable comment {}
  variable depth 0
  variable statement 0

  proc query {handles} {
    variable queries
    set groups {}
    foreach handle $handles {
      regexp {_p_(\w+)$} $handle -> type
      set name [expr {$type eq "Clock" ? [get_name $handle] : [get_full_name $handle]}]
      dict lappend groups $type $name
    }
    set parts [lmap {type names} $groups { format {[%s {%s}]} [dict get $queries $type] $names }]
    return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts]\]"}]
  }

  proc word {value} {
    variable queries
    if {[llength $value] > 0 && [string index $value 0] eq "_"} {
      set typed [lmap handle $value { expr {[regexp {^_[0-9a-f]+_p_(\w+)$} $handle -> type] && [dict exists $queries $type]} }]
      if {0 ni $typed} {
        return [query $value]
      }
    }
    if {$value eq ""} {
      error "resolve: an empty argument, a query that matched nothing"
    }
    if {[string is double -strict $value] && [regexp {[.eE]} $value]} {
      return [format %.6g $value]
    }
    return [list $value]
  }

  # Commands that the sign-off's port-budget procs make on their own are not recorded.
  proc record {command arguments} {
    variable records
    variable comment
    variable depth
    variable statement
    if {$depth > 0 || [uplevel 2 {namespace current}] ne "::"} {
      return
    }
    set text [join [concat $command [lmap value $arguments { word $value }]]]
    if {[lsearch -exact -index 1 $records $text] < 0} {
      lappend records [list $comment $text $statement]
      set comment {}
    }
  }

  proc wrap {} {
    variable commands
    foreach command $commands {
      if {[info commands ::$command] eq ""} {
        continue
      }
      rename ::$command ::resolve::original_$command
      proc ::$command {args} [format {
        ::resolve::record %1$s $args
        incr ::resolve::depth
        set code [catch {uplevel 1 [list ::resolve::original_%1$s {*}$args]} result options]
        incr ::resolve::depth -1
        return -options $options $result
      } $command]
    }
  }

  # A statement that sets one command on many ports in turn, such as a loop over the scan ports,
  # is written as one command for each form. Only disjoint port lists are joined, so the order
  # of the joined commands does not matter.
  proc join_ports {} {
    variable records
    set joined {}
    set statements {}
    foreach record $records {
      dict lappend statements [lindex $record 2] $record
    }
    dict for {statement group} $statements {
      set forms {}
      set disjoint [expr {[llength $group] > 1}]
      foreach record $group {
        if {![regexp {^(.*) \[get_ports \{(.*)\}\]$} [lindex $record 1] -> form ports]} {
          set disjoint 0
          break
        }
        if {[dict exists $forms $form]} {
          foreach port $ports {
            if {$port in [dict get $forms $form]} {
              set disjoint 0
            }
          }
        }
        dict lappend forms $form {*}$ports
      }
      if {!$disjoint} {
        lappend joined {*}$group
        continue
      }
      set comment [lindex $group 0 0]
      dict for {form ports} $forms {
        lappend joined [list $comment "$form \[get_ports {$ports}\]" $statement]
        set comment {}
      }
    }
    set records $joined
  }

  # Top-level comments wait for the next recorded command. A proc takes its comment with it.
  proc evaluate {path} {
    variable comment
    variable statement
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set block {}
    set command {}
    foreach line $lines {
      if {$command eq ""} {
        set trimmed [string trim $line]
        if {[string index $trimmed 0] eq "#"} {
          lappend block $trimmed
          continue
        }
        if {$trimmed eq ""} {
          if {[llength $block]} {
            lappend comment {*}$block ""
            set block {}
          }
          continue
        }
      }
      append command $line \n
      if {![info complete $command]} {
        continue
      }
      if {[regexp {^\s*proc\s} $command]} {
        set block {}
        set comment {}
      } else {
        lappend comment {*}$block
      }
      set block {}
      incr statement
      uplevel #0 $command
      set command {}
    }
  }
}

if {$role eq "resolve"} {
  resolve::wrap
  resolve::evaluate $mode_sdc
  resolve::join_ports
  set means {}
  foreach clock [all_clocks] {
    lappend means [format "%s %.3f ns" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
  }
  set target [open $views_dir/${top}_${mode}_$view_corner.sdc w]
  puts $target "# $top, $mode mode at $view_corner, written by flow/views_sdc.tcl from [file tail $mode_sdc] on the final layout"
  puts $target "# ([file tail $layout_dir]/6_final.odb, parasitics at $view_corner). Regenerate it, never edit it."
  puts $target "#"
  puts $target "# Every value is resolved, for the routed block with its netlist and SPEF and its clocks propagated."
  puts $target "# Port delays count from the clock arrival at a -reference_pin, the register that lies nearest the"
  puts $target "# mean clock arrival of its clock in this layout's clock tree. A new clock tree moves the reference"
  puts $target "# and the mean, so these delays hold for this layout only."
  puts $target "# mean clock arrival at $view_corner: [join $means {, }]"
  set previous_comment {}
  foreach record $resolve::records {
    lassign $record comment text
    while {[llength $comment] && [lindex $comment end] eq ""} {
      set comment [lrange $comment 0 end-1]
    }
    if {[llength $comment]} {
      puts $target ""
      foreach line $comment {
        puts $target $line
      }
    }
    puts $target $text
  }
  close $target
  puts "views: [llength $resolve::records] commands resolved from $mode_sdc"
} else {
  read_sdc $mode_sdc
}

# worst slack and the constraints as the timer holds them
set report [open $work_dir/timing_$label.txt w]
puts $report [format "mode %s corner %s role %s setup %.4f hold %.4f sdc %s" $mode $view_corner $role \
  [worst_slack -max] [worst_slack -min] $mode_sdc]
close $report
write_sdc -digits 6 $work_dir/written_$label.sdc
puts "views timing $label: setup [format %.4f [worst_slack -max]] hold [format %.4f [worst_slack -min]],\
  [expr {[clock seconds] - $stage_start}] s"

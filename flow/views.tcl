source [file join [file dirname [info script]] config.tcl]
set_thread_count [setting VIEWS_THREADS 3]
set stage_start [clock seconds]

set view_corner [setting VIEWS_CORNER typ_1p20V_25C]
set views_dir [setting VIEWS_DIR $root/build/views]
set work_dir [setting VIEWS_WORK $root/build/views_work]
set write_lef [setting VIEWS_LEF 0]
file mkdir $views_dir $work_dir

proc step_done {name} {
  global step_start
  puts [format "views step %-20s %5d s" $name [expr {[clock seconds] - $step_start}]]
  set step_start [clock seconds]
}
set step_start [clock seconds]

# one corner's views of the cells and macros
foreach lib [view_libraries $view_corner] {
  read_liberty $lib
}
read_db $layout_dir/6_final.odb
step_done load

# extraction rules of the corner
# The kit ships one set of rules for the flow. Its max and min rule sets differ from their own
# nominal set by these medians (coupling, fringe, resistance), so the slow and fast corners scale
# the flow's rules alike. The typical corner takes them as they are.
set rc_scales {
  slow_1p08V_125C {1.10 1.15 1.17}
  fast_1p32V_m40C {0.90 0.85 0.83}
}
set corner_rules $rcx_rules
if {[dict exists $rc_scales $view_corner]} {
  lassign [dict get $rc_scales $view_corner] coupling_scale fringe_scale resistance_scale
  set corner_rules $work_dir/rcx_$view_corner.rules
  set source [open $rcx_rules]
  set target [open $corner_rules w]
  set section ""
  set scaled 0
  while {[gets $source line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] == 4 && [string is double -strict [lindex $words 0]]} {
      lassign $words distance coupling fringe resistance
      if {![string match *RESOVER* $section]} {
        set coupling [expr {$coupling * $coupling_scale}]
        set fringe [expr {$fringe * $fringe_scale}]
      }
      set line [format "%s %.6g %.6g %.6g" $distance $coupling $fringe [expr {$resistance * $resistance_scale}]]
      incr scaled
    } elseif {[string match "Metal *" $line]} {
      set section $line
    }
    puts $target $line
  }
  close $source
  close $target
  if {$scaled == 0} {
    error "views: no rule of $rcx_rules has the four columns that are scaled"
  }
  puts "views: $scaled rules of $rcx_rules scaled for $view_corner"
}

# parasitics
# The slow and fast parasitics carry a note that they are estimates, on the second line since
# the first must stay the SPEF header.
set spef $views_dir/${top}_$view_corner.spef
extract_parasitics -ext_model_file $corner_rules
if {[dict exists $rc_scales $view_corner]} {
  write_spef $work_dir/extracted_$view_corner.spef
  set source [open $work_dir/extracted_$view_corner.spef]
  set target [open $spef w]
  puts $target [gets $source]
  puts $target "// estimate: extracted with the kit's one rule set scaled by [join [dict get $rc_scales $view_corner] {, }]"
  puts $target "// (coupling, fringe, resistance) for $view_corner; the kit has no rules of its own for this corner"
  fcopy $source $target
  close $source
  close $target
  file delete $work_dir/extracted_$view_corner.spef
} else {
  write_spef $spef
}
read_spef $spef
step_done extraction

# functional constraints without the input drivers
# A driving cell on the clock ports would be counted into every arc of the model, so the model
# is written from a copy of the constraints without set_driving_cell.
set model_sdc $work_dir/func_$view_corner.sdc
set source [open $sdc]
set target [open $model_sdc w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index $line end] eq "\\"} {
      error "views: a set_driving_cell line of $sdc goes on to the next line"
    }
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts "views: $dropped set_driving_cell lines left out of $model_sdc"
set ::clock_tree_built 1
read_sdc $model_sdc
report_worst_slack -max
report_worst_slack -min
step_done constraints

# timing model
set model $views_dir/${top}_$view_corner.lib
write_timing_model -library_name ${top}_$view_corner -cell_name $top $model
set estimates {}
if {[dict exists $rc_scales $view_corner]} {
  lappend estimates "parasitics scaled from the kit's one rule set"
}
set macro_corner [macro_corner $view_corner]
if {$macro_corner ne $view_corner} {
  lappend estimates "SRAMs timed with the kit's $macro_corner view, which stands in for $view_corner"
}
if {[llength $estimates]} {
  set channel [open $model]
  set text [read $channel]
  close $channel
  set first [string first \n $text]
  set channel [open $model w]
  puts -nonewline $channel [string range $text 0 $first]
  puts -nonewline $channel "/* estimate: [join $estimates {; }] */\n[string range $text $first+1 end]"
  close $channel
}
step_done model

# the router's own timing of sample ports, for the check of the model
# The model leaves clock uncertainty out, so it is taken out here too. Setup is the time before
# the capturing edge at the clock port, clock to output the time after the launching edge.
set sample_ports [setting VIEWS_SAMPLE_PORTS {din_valid din_data[0] din_data[127] din_tag[0] din_ready
  dout_valid dout_data[0] dout_data[127] dout_fault key_valid key_data[0] key_slot[0] key_ready
  trng_valid trng_data[0] cfg_req cfg_we cfg_wdata[0] cfg_ack cfg_rdata[0] alarm}]
set_clock_uncertainty -setup 0 [all_clocks]
set channel [open $model_sdc]
set text [read $channel]
close $channel
set load [lindex [regexp -inline {set_load\s+([0-9.eE+-]+)} $text] 1]
set late_derate [lindex [regexp -inline {set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} $text] 1]
set samples [open $work_dir/ports_$view_corner.txt w]
puts $samples "corner $view_corner load $load late_derate $late_derate"
foreach name $sample_ports {
  set port [get_ports $name]
  set input [expr {[get_property $port direction] eq "input"}]
  foreach edge {rise fall} {
    set option [expr {$input ? "-${edge}_from" : "-${edge}_to"}]
    set ends [find_timing_paths $option $port -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      puts $samples "$name $edge none"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {$input} {
      if {$launch eq "" || $capture eq "" || [get_name $launch] ne [get_name $capture]} {
        puts $samples "$name $edge none"
        continue
      }
      set period [get_property $capture period]
      set last [lindex $points end]
      set value [expr {[get_property $last arrival] - [get_property [lindex $points 0] arrival] \
        - ([get_property $last required] - $period)}]
      puts $samples [format "%s %s setup %s %.5f %s" $name $edge [get_name $capture] $value \
        [get_full_name [get_property $end endpoint]]]
    } else {
      if {$launch eq ""} {
        puts $samples "$name $edge none"
        continue
      }
      set value [get_property [lindex $points end] arrival]
      puts $samples [format "%s %s clock_to_output %s %.5f %s" $name $edge [get_name $launch] $value \
        [get_full_name [get_property $end startpoint]]]
    }
  }
}
close $samples
step_done samples

# abstract, the same at every corner
# Every layer that the block uses is blocked over the whole die, so the chip routes across it on
# TopMetal2 only.
if {$write_lef} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$top.lef
  step_done abstract
}
puts "views stage $view_corner: [expr {[clock seconds] - $stage_start}] s"

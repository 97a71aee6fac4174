proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file normalize [file join [file dirname [info script]] ..]]
set threads 4

# inputs
set netlist [setting LAYOUT_NETLIST $root/build/synth/chirk_aes.v]
set sdc [setting LAYOUT_SDC $root/constraints/func.sdc]
set lib_dir [setting LAYOUT_LIB_DIR $root/build/lib]
set layout_dir [setting LAYOUT_DIR $root/build/layout]
set top chirk_aes

# kit views
set kit [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macro_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set site CoreSite
set tech_lef [setting LAYOUT_TECH_LEF $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]

# layer RC from the kit's flow settings
set layer_rc {
  Metal1 8.54576E-03 1e-10
  Metal2 2.53519E-03 1.69121E-04
  Metal3 1.54329E-03 1.82832E-04
  Metal4 6.31424E-04 1.66454E-04
  Metal5 6.84051E-04 8.57431E-05
}
set via_resistance {Via1 2.0E-3 Via2 2.0E-3 Via3 2.0E-3 Via4 2.0E-3 TopVia1 0.4E-3}
set signal_wire_rc {2.07259E-03 1.73072E-04}
set clock_wire_rc {2.48603E-03 1.44812E-04}

# floorplan
# The routed cells came to 1.155 times the netlist's area with scan twins, and at 62% that gives
# a die over the 5.05 mm2 limit, so the core is sized at 62.6%, the nearest that fits.
set utilization 62.6
set utilization_band {61.0 63.0}
set growth 1.155
set aspect 1.5
set aspect_min 1.45
set aspect_max 1.55
set die_area_max 5050000
set core_space_x 10.08
set core_space_y 11.34
set die_width [setting LAYOUT_DIE_WIDTH ""]
set die_height [setting LAYOUT_DIE_HEIGHT ""]
set track_pitch_x 0.48
set track_pitch_y 0.42

# macros
set macro_rows {
  N1 top    R0 {0 1 2}
  N2 top    MX {3 4 pool}
  S2 bottom R0 {5 6 7}
  S1 bottom MX {8 9 10}
}
set bank_pattern {u_keystore\.u_bank\\?\[([0-9]+)\\?\]}
set pool_pattern {u_entropy\.}
set channel 120.0
set gap_min 180.0
set macro_halo 6.0
set gap_blockage 1
set channel_end 30.0

# pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
set pins_west {din_valid din_ready din_data* din_beat* din_tag*}
set pins_east {dout_valid dout_data* dout_beat* dout_fault}
set pins_north_west_gap {key_*}
set pins_north_east_gap {trng_*}
set pins_south_west_gap {cfg_* alarm}
set pins_south_east_gap {core_clk core_rst_n test_mode scan_en scan_in* scan_out*}
set pin_corner_keepout 20.0

# power grid
set rail_width 0.44
set strap5_width 2.2
set strap5_pitch 30.24
set strap5_offset 1.89
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
set grid_layers {Metal1 Metal5 TopMetal1}

# routing
set signal_layers Metal2-TopMetal1
set top_layer TopMetal1
set unused_layers {TopMetal2}

# scan
set scan_twins {
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_2
}
set scan_masters {sg13g2_sdfrbpq_2 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfbbp_1}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_clocks {core_clk cfg_clk trng_clk}
set chain_aim 550
set sync_depth 3
set chain_max 600
set scan_buffer sg13g2_buf_2
set scan_enable_fanout 8
set share_classifier [list [setting LAYOUT_PYTHON python3] $root/scripts/share_classes.py]

# placement
set place_density 0.62
set tie_pins {*/sg13g2_tielo/L_LO */sg13g2_tiehi/L_HI}
set tie_separation 0.0
set place_slack_target -0.32
set load_placed_registers {u_seq.u_control_[ab].mix_select*}
set pin_placed_ports {}
set pin_placed_depth 8
set pin_placed_inset 12.0
set setup_margin 0.0
set slew_margin 10
set cap_margin 10
set case_ports {scan_en 0 test_mode 0}
set port_buffer_pattern sg13g2_buf_*

# restricted cell views from the library step, macro views from the kit
proc find_view {pattern fallback} {
  set found [lsort [glob -nocomplain -directory $::lib_dir $pattern]]
  if {$found eq "" && $fallback ne ""} {
    set found [lsort [glob -nocomplain $fallback]]
  }
  if {$found eq ""} {
    error "no view matches $pattern in $::lib_dir"
  }
  return $found
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [find_view *stdcell*.lef ""] {
    if {![string match *tech* [file tail $lef]]} {
      read_lef $lef
    }
  }
  foreach master $::macro_masters {
    read_lef [lindex [find_view $master*.lef $::kit/sg13g2_sram/lef/$master.lef] 0]
  }
}

proc read_libraries {} {
  foreach lib [view_libraries $::corner] {
    read_liberty $lib
  }
}

# The kit has one rule set. Its capacitance is taken 12% higher at the slow corner and 12% lower
# at the fast one, as the sign-off's max and min RC, so that the flow times the same wires.
set capacitance_scale {slow 1.12 fast 0.88}

# estimates, for the named scenes or, with none, for the slow corner alone
proc set_wire_values {{names {}}} {
  set targets {}
  if {$names eq ""} {
    lappend targets {} [dict get $::capacitance_scale slow]
  }
  foreach {name mode speed} $::scenes {
    if {[lsearch -exact $names $name] >= 0} {
      lappend targets [list -corner $name] [dict get $::capacitance_scale $speed]
    }
  }
  foreach {corner scale} $targets {
    foreach {layer resistance capacitance} $::layer_rc {
      set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner
    }
    foreach {via resistance} $::via_resistance {
      set_layer_rc -via $via -resistance $resistance {*}$corner
    }
    set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] \
      -capacitance [expr {[lindex $::signal_wire_rc 1] * $scale}] {*}$corner
    set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] \
      -capacitance [expr {[lindex $::clock_wire_rc 1] * $scale}] {*}$corner
  }
}

# extracted wires, the nominal file scaled for each scene's corner, and the constraints again
proc read_corner_spef {spef names} {
  foreach speed {slow fast} {
    set scaled [file rootname $spef]_$speed.spef
    set source [open $spef]
    set target [open $scaled w]
    set unit 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF} $line]} {
        set line "*C_UNIT [dict get $::capacitance_scale $speed] PF"
        set unit 1
      }
      puts $target $line
      if {$unit} {
        break
      }
    }
    fcopy $source $target
    close $source
    close $target
    if {!$unit} {
      error "$spef has no capacitance unit of 1 PF to scale"
    }
    foreach {name mode scene_speed} $::scenes {
      if {$scene_speed eq $speed && [lsearch -exact $names $name] >= 0} {
        read_spef -corner $name $scaled
      }
    }
  }
  # The port budgets stand on the mean clock arrival at the sinks, which the constraints take when
  # they are read, so they are read again on the extracted wires. Read only before, they kept the
  # estimates: the flow's worst setup at the slow corner was then +0.083 ns on the input paths,
  # against the sign-off's +0.233 ns, and is +0.160 ns now, on the same layout (run 16).
  read_modes
}

# clock tree, routing and finish
set back_end_threads 8
set shift_sdc [setting LAYOUT_SHIFT_SDC $root/constraints/shift.sdc]
set fast_corner fast_1p32V_m40C
set macro_fast_corner fast_1p32V_m55C
set scenes {
  func_slow  func  slow
  func_fast  func  fast
  shift_slow shift slow
  shift_fast shift fast
}

# clock tree
set cts_cluster_size 8
set cts_tool_options {}
if {[file exists $root/tools/layout_options.tcl]} {
  source $root/tools/layout_options.tcl
}
set macro_clock_pin A_CLK
set macro_clock_slew 0.15
set lone_clock_buffer sg13g2_buf_8
set late_registers {}
set late_clock_cells {}
set late_clock_offset 0.0
set hold_margin 0.1
# The extracted wires time hold as the sign-off does at the fast corner, so the routed repair
# keeps only a small margin where the estimates needed 0.1 ns.
set routed_hold_margin 0.03

# global and detailed routing
set congestion_iterations 100
set route_slack_limit -0.1
set diode_cell sg13g2_antennanp
set diode_pin A
set antenna_margin 30
set route_end_iteration 64
set rcx_rules [file dirname $kit]/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Global-route adjustments are tried in order until one leaves no gcell edge over capacity.
# Those of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above left the mouths of the macro channels
# short by up to 86 tracks on this floorplan.
set layer_adjustment_sets {
  {Metal2 0.3 Metal3 0.3 Metal4 0.1 Metal5 0.0 TopMetal1 0.0}
  {Metal2 0.45 Metal3 0.4 Metal4 0.1 Metal5 0.0 TopMetal1 0.0}
  {Metal2 0.2 Metal3 0.2 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
}

# fill and final views
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# slow and fast views of the cells and macros, one list each
# The kit has the SRAMs' fast view at -55 C only, so it stands beside the cells' -40 C view.
proc macro_corner {cell_corner} {
  return [expr {$cell_corner eq $::fast_corner ? $::macro_fast_corner : $cell_corner}]
}

proc view_libraries {cell_corner} {
  set macro_corner [macro_corner $cell_corner]
  set libraries [find_view *stdcell*$cell_corner*.lib ""]
  foreach master $::macro_masters {
    lappend libraries [lindex [find_view $master*$macro_corner*.lib $::kit/sg13g2_sram/lib/${master}_$macro_corner.lib] 0]
  }
  return $libraries
}

proc corner_libraries {speed} {
  return [view_libraries [expr {$speed eq "slow" ? $::corner : $::fast_corner}]]
}

proc read_corner_libraries {} {
  foreach speed {slow fast} {
    foreach lib [corner_libraries $speed] {
      read_liberty $lib
    }
  }
}

# one scene for each mode and corner, the modes' constraints read before
proc define_scenes {names} {
  foreach {name mode speed} $::scenes {
    if {[lsearch -exact $names $name] >= 0} {
      define_scene $name -mode $mode -liberty [corner_libraries $speed]
    }
  }
}

proc read_modes {} {
  read_sdc -mode func $::sdc
  read_sdc -mode shift $::shift_sdc
}

proc scene_names {} {
  set names {}
  foreach {name mode speed} $::scenes {
    lappend names $name
  }
  return $names
}

# The scan ports are held by case analysis in the functional mode, which leaves the trees behind
# them untimed, so the port buffering and the electrical repairs run with them free.
proc with_scan_ports_free {body} {
  foreach {port value} $::case_ports {
    unset_case_analysis [get_ports $port]
  }
  uplevel 1 $body
  foreach {port value} $::case_ports {
    set_case_analysis $value [get_ports $port]
  }
}

proc repair_electrical {} {
  set_mode func
  with_scan_ports_free {
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  }
}

# entries of a router report, gcell edges over capacity or rule violations
proc report_entries {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

# Gcell edges of a congestion report whose usage exceeds their track capacity. Edges that only
# reach it, or exceed the reduced capacity that the layer adjustments leave, still have tracks
# for the detailed router, so they are counted apart and do not stop the flow.
proc overflow_entries {file} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set over 0
  set full 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} $text] {
    if {$usage > $capacity} {
      incr over
    } else {
      incr full
    }
  }
  if {$over + $full != [regexp -all {violation type:} $text]} {
    error "$file: a congestion entry without capacity and usage"
  }
  puts "congestion report: $over gcell edges over their tracks, $full at or under them"
  return $over
}

# worst setup and hold of each scene, to the log and a report
proc report_scenes {label file} {
  set report [open $file a]
  foreach {name mode speed} $::scenes {
    set line [format "%-12s %-10s setup %7.3f ns  tns %9.3f ns  hold %7.3f ns  tns %9.3f ns" $label $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
    puts $line
    puts $report $line
  }
  close $report
}

# a speed grade's own settings, over those above
set grade_settings [setting LAYOUT_SETTINGS ""]
if {$grade_settings ne ""} {
  source [file join $root $grade_settings]
}

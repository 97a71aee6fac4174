source [file join [file dirname [info script]] config.tcl]
set_thread_count $threads
set stage_start [clock seconds]
file mkdir $layout_dir/reports

read_lefs
read_libraries
read_verilog $netlist
link_design $top

# cell area with every flop at its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[dict exists $scan_twins $name]} {
    set master [$db findMaster [dict get $scan_twins $name]]
    incr flops
  } elseif {[lsearch -exact $scan_masters $name] >= 0} {
    incr flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_target [expr {($cell_area * $growth + $macro_area) / ($utilization / 100.0)}]

# outline at the aspect ratio, core on whole sites and rows
foreach lib [$db getLibs] {
  set site_view [$lib findSite $site]
  if {$site_view ne "NULL" && $site_view ne ""} {
    set site_width [expr {double([$site_view getWidth]) / $dbu}]
    set row_height [expr {double([$site_view getHeight]) / $dbu}]
  }
}
set bank_width [expr {double([[$db findMaster [lindex $macro_masters 0]] getWidth]) / $dbu}]
set widest_row [expr {3 * $bank_width + 2 * $gap_min}]
if {$die_width eq ""} {
  set linear [expr {2 * $aspect * $core_space_y + 2 * $core_space_x}]
  set constant [expr {4 * $core_space_x * $core_space_y - $core_target}]
  set height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
  set core_width [expr {ceil(($aspect * $height - 2 * $core_space_x) / $site_width) * $site_width}]
  set core_height [expr {ceil(($height - 2 * $core_space_y) / $row_height) * $row_height}]
} else {
  set core_width [expr {floor(($die_width - 2 * $core_space_x) / $site_width) * $site_width}]
  set core_height [expr {floor(($die_height - 2 * $core_space_y) / $row_height) * $row_height}]
}
# a small netlist still gets gap columns of gap_min
set widened 0
if {$core_width < $widest_row} {
  set core_width [expr {ceil($widest_row / $site_width) * $site_width}]
  set core_height [expr {ceil((($core_width + 2 * $core_space_x) / $aspect - 2 * $core_space_y) / $row_height) * $row_height}]
  set widened 1
}
set die_w [expr {$core_width + 2 * $core_space_x}]
set die_h [expr {$core_height + 2 * $core_space_y}]
set die_aspect [expr {$die_w / $die_h}]
if {$die_aspect < $aspect_min || $die_aspect > $aspect_max || $die_w * $die_h > $die_area_max} {
  error "outline [format %.2f $die_w] x [format %.2f $die_h] um is off the aspect or area limit"
}

set report [open $layout_dir/reports/outline.rpt w]
puts $report [format "flops                  %d" $flops]
puts $report [format "cell area, scan twins  %.0f um2" $cell_area]
puts $report [format "with growth %.3f      %.0f um2" $growth [expr {$cell_area * $growth}]]
puts $report [format "macro area             %.0f um2" $macro_area]
puts $report [format "core target at %.1f%%   %.0f um2" $utilization $core_target]
puts $report [format "core                   %.2f x %.2f um, %.0f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "die                    %.2f x %.2f um, %.0f um2, aspect %.3f" $die_w $die_h [expr {$die_w * $die_h}] $die_aspect]
if {$widened} {
  puts $report "core widened to the macro rows with gap columns of $gap_min um"
}
close $report

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_space_x $core_space_y [expr {$die_w - $core_space_x}] [expr {$die_h - $core_space_y}]]

# tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
set_routing_layers -signal $signal_layers

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]

# the swap renews the flops, so the constraints come after it
read_sdc $sdc
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] pdn.tcl]

report_design_area
write_db $layout_dir/2_floorplan.odb
write_def $layout_dir/2_floorplan.def
puts "floorplan stage: [expr {[clock seconds] - $stage_start}] s"

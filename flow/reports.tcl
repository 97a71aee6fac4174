# worst paths and electrical violators of a routed stage
proc report_routed {stage} {
  set paths $::layout_dir/reports/${stage}_paths.rpt
  report_checks -path_delay max -scenes func_slow -group_path_count 20 -format end > $paths
  report_checks -path_delay max -scenes func_slow -format full_clock_expanded -fields {fanout cap slew} >> $paths
  report_checks -path_delay min -scenes {func_fast shift_fast} -format full_clock_expanded >> $paths
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::layout_dir/reports/${stage}_electrical.rpt
}

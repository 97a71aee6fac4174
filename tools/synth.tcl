set_thread_count 4

# libraries, macros last
read_liberty $::env(SYNTH_CELL_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
  read_lef $lef
}

# design
read_rtl -top $::env(SYNTH_TOP) -no_guesses {*}$::env(SYNTH_RTL)

# The lane pipeline and the two share sets' copies of the control must stay as written, because
# masking and fault detection rest on them, so every register is kept with its own polarity.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# clock gates stay, also where their enable looks constant
set gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

set out $::env(SYNTH_OUT)
synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/checks.txt
report_cell_usage -flat > $out/cell_usage.txt
report_check_types > $out/electrical.txt
write_register_record -flat $out/registers.tsv

write_json -flat $out/chirk_aes.json
write_netlist -flat $out/chirk_aes.v

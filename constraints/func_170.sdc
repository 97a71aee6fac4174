# clocks
set core_period 5.88
set cfg_period 20.0
set trng_period 41.66
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name trng_clk -period $trng_period [get_ports trng_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# functional mode
# test_mode opens the clock gates and bypasses the reset synchronizers, so it is held low
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data path of every scan register
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
# The restricted list leaves xor2, xnor2, a22oi, o21ai and nand3 in one drive only, so a long net
# behind them can only be buffered, and the Liberty limit of 2.5 ns lets the repair leave it slow.
set_max_transition 0.75 [current_design]

# crossings
# Words that cross between the clocks pass through synchronizers, or are held stable while a
# synchronized toggle or pointer qualifies them. Each crossing is bounded from its launching
# registers to one core_clk period, the shorter period of the two.
set cfg_to_core [get_cells {u_regs.u_cfg.request_* u_regs.u_cfg_reset.u_rst_sync.stage2*}]
set core_to_cfg [get_cells {u_regs.u_core.ack_toggle* u_regs.u_core.read_data* u_regs.u_core_reset.u_rst_sync.stage2*}]
set trng_to_core [get_cells {u_entropy.u_write.write_pointer* u_entropy.u_write.words* u_entropy.u_write.overrun_toggle* u_entropy.u_write.clearing* u_entropy.u_trng_reset.u_rst_sync.stage2*}]
set core_to_trng [get_cells {u_entropy.u_read.read_pointer* u_entropy.u_core_reset.u_rst_sync.stage2*}]

# register port request, held words and cfg reset into the core
set_max_delay -ignore_clock_latency $core_period -from $cfg_to_core -to [get_clocks core_clk]
# synchronized or held stable, so there is no hold check
set_false_path -hold -from $cfg_to_core -to [get_clocks core_clk]

# register port acknowledge, read data and core reset into the cfg half
set_max_delay -ignore_clock_latency $core_period -from $core_to_cfg -to [get_clocks cfg_clk]
# synchronized or held stable, so there is no hold check
set_false_path -hold -from $core_to_cfg -to [get_clocks cfg_clk]

# entropy FIFO write pointer, words, overrun toggle and trng reset into the core
set_max_delay -ignore_clock_latency $core_period -from $trng_to_core -to [get_clocks core_clk]
# synchronized or held stable, so there is no hold check
set_false_path -hold -from $trng_to_core -to [get_clocks core_clk]

# entropy FIFO read pointer and core reset into the trng half
set_max_delay -ignore_clock_latency $core_period -from $core_to_trng -to [get_clocks trng_clk]
# synchronized, so there is no hold check
set_false_path -hold -from $core_to_trng -to [get_clocks trng_clk]

source /opt/signoff/sdc.tcl

proc port_budget {outside direction budget ports} {
  set_${direction}_delay {*}$outside -max $budget $ports
  set_${direction}_delay {*}$outside -min 0.0 $ports
}

# a chain's own clock, once the chains are stitched; core_clk before that
proc chain_clock {port} {
  set found {}
  catch {
    set input [expr {[get_property $port direction] eq "input"}]
    set near [expr {$input ? "input" : "output"}]
    set far [expr {$input ? "output" : "input"}]
    set nets [[[sta::get_port_pin $port] term] net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
      set next {}
      foreach pin [get_pins -of_objects $nets -filter "direction == $near"] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $far"]]
          continue
        }
        foreach clock_pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
          foreach clock [get_property $clock_pin clocks] {
            lappend found [get_name $clock]
          }
        }
      }
      set nets $next
    }
  }
  set found [lsort -unique $found]
  if {[llength $found] == 1} {
    return [lindex $found 0]
  }
  return core_clk
}

# core_clk
set core_outside [at_mean_arrival core_clk]

# west: input stream
port_budget $core_outside input 2.9 [get_ports {din_valid din_data* din_beat* din_tag*}]
port_budget $core_outside output 2.9 [get_ports din_ready]

# east: output stream
port_budget $core_outside output 2.6 [get_ports {dout_valid dout_data* dout_beat* dout_fault}]

# north: round keys
port_budget $core_outside input 3.2 [get_ports {key_valid key_data* key_slot* key_round* key_beat*}]
port_budget $core_outside output 3.2 [get_ports key_ready]

# south: alarm
port_budget $core_outside output 3.2 [get_ports alarm]

# south: test controls
port_budget $core_outside input [expr {0.3 * $core_period}] [get_ports {test_mode scan_en}]

# core reset
port_budget $core_outside input 0.0 [get_ports core_rst_n]
# The reset is asserted at any time and released through the core synchronizers. Its input delay
# of 0 is nominal, and only the wire to the synchronizers is bounded, to one period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# the synchronizers take the release, so there is no hold check
set_false_path -hold -from [get_ports core_rst_n]

# cfg_clk
set cfg_outside [at_mean_arrival cfg_clk]

# south: register port
port_budget $cfg_outside input 9.0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
port_budget $cfg_outside output 9.0 [get_ports {cfg_ack cfg_rdata*}]

# cfg reset
port_budget $cfg_outside input 0.0 [get_ports cfg_rst_n]
# released through the cfg synchronizers, so the wire is bounded to one period
set_max_delay -ignore_clock_latency $cfg_period -from [get_ports cfg_rst_n]
# the synchronizers take the release, so there is no hold check
set_false_path -hold -from [get_ports cfg_rst_n]

# trng_clk
set trng_outside [at_mean_arrival trng_clk]

# north: entropy input
port_budget $trng_outside input 18.0 [get_ports {trng_valid trng_data*}]

# trng reset
port_budget $trng_outside input 0.0 [get_ports trng_rst_n]
# released through the trng synchronizers, so the wire is bounded to one period
set_max_delay -ignore_clock_latency $trng_period -from [get_ports trng_rst_n]
# the synchronizers take the release, so there is no hold check
set_false_path -hold -from [get_ports trng_rst_n]

# scan chains
# Each chain stays in one clock domain, and its ports are timed on that clock.
array set chain_outside [list core_clk $core_outside cfg_clk $cfg_outside trng_clk $trng_outside]
array set chain_period [list core_clk $core_period cfg_clk $cfg_period trng_clk $trng_period]
foreach port [get_ports {scan_in* scan_out*}] {
  set clock [chain_clock $port]
  set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
  port_budget $chain_outside($clock) $direction [expr {0.3 * $chain_period($clock)}] $port
}

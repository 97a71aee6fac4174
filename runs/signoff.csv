name,figure,value
chirk_aes,bench_block_interval_cycles,100
chirk_aes,bench_latency_cycles,203
chirk_aes,cell_area_um2,2.00068e+06
chirk_aes,core_area_um2,4.94082e+06
chirk_aes,die_area_um2,5.03967e+06
chirk_aes,die_aspect_ratio,1.49946
chirk_aes,excepted_endpoints,14004
chirk_aes,exceptions,32
chirk_aes,hold_slack_ns,0.085876
chirk_aes,latency_spread_cycles,0
chirk_aes,max_delays_ns,108.11
chirk_aes,period_ns,6.45
chirk_aes,power_mw,164.867
chirk_aes,setup_slack_ns,0.232604
chirk_aes,synth_cells,81679
chirk_aes,timed_endpoints,75115
chirk_aes,wire_length_um,8.58872e+06
chirk_aes_155,bench_block_interval_cycles,100
chirk_aes_155,bench_latency_cycles,203
chirk_aes_155,cell_area_um2,1.99687e+06
chirk_aes_155,core_area_um2,4.94082e+06
chirk_aes_155,die_area_um2,5.03967e+06
chirk_aes_155,die_aspect_ratio,1.49946
chirk_aes_155,excepted_endpoints,14020
chirk_aes_155,exceptions,32
chirk_aes_155,hold_slack_ns,0.069089
chirk_aes_155,latency_spread_cycles,0
chirk_aes_155,max_delays_ns,108.11
chirk_aes_155,period_ns,6.45
chirk_aes_155,power_mw,162.967
chirk_aes_155,setup_slack_ns,0.210472
chirk_aes_155,synth_cells,81556
chirk_aes_155,timed_endpoints,75163
chirk_aes_155,wire_length_um,8.47087e+06
chirk_aes_170,bench_block_interval_cycles,100
chirk_aes_170,bench_latency_cycles,203
chirk_aes_170,cell_area_um2,2.02905e+06
chirk_aes_170,core_area_um2,5.0015e+06
chirk_aes_170,die_area_um2,5.10095e+06
chirk_aes_170,die_aspect_ratio,1.49909
chirk_aes_170,excepted_endpoints,14020
chirk_aes_170,exceptions,32
chirk_aes_170,hold_slack_ns,0.078813
chirk_aes_170,latency_spread_cycles,0
chirk_aes_170,max_delays_ns,107.54
chirk_aes_170,period_ns,5.88
chirk_aes_170,power_mw,191.761
chirk_aes_170,setup_slack_ns,0.24778
chirk_aes_170,synth_cells,81847
chirk_aes_170,timed_endpoints,75163
chirk_aes_170,wire_length_um,8.81047e+06
chirk_aes_eco,bench_block_interval_cycles,100
chirk_aes_eco,bench_latency_cycles,203
chirk_aes_eco,cell_area_um2,2.00731e+06
chirk_aes_eco,core_area_um2,4.94082e+06
chirk_aes_eco,die_area_um2,5.03967e+06
chirk_aes_eco,die_aspect_ratio,1.49946
chirk_aes_eco,excepted_endpoints,14020
chirk_aes_eco,exceptions,32
chirk_aes_eco,hold_slack_ns,0.085929
chirk_aes_eco,latency_spread_cycles,0
chirk_aes_eco,max_delays_ns,108.11
chirk_aes_eco,period_ns,6.45
chirk_aes_eco,power_mw,164.953
chirk_aes_eco,setup_slack_ns,0.232605
chirk_aes_eco,synth_cells,81581
chirk_aes_eco,timed_endpoints,75163
chirk_aes_eco,wire_length_um,8.61219e+06
chirk_aes_metal,bench_block_interval_cycles,100
chirk_aes_metal,bench_latency_cycles,203
chirk_aes_metal,cell_area_um2,2.00731e+06
chirk_aes_metal,core_area_um2,4.94082e+06
chirk_aes_metal,die_area_um2,5.03967e+06
chirk_aes_metal,die_aspect_ratio,1.49946
chirk_aes_metal,excepted_endpoints,14020
chirk_aes_metal,exceptions,32
chirk_aes_metal,hold_slack_ns,0.086001
chirk_aes_metal,latency_spread_cycles,0
chirk_aes_metal,max_delays_ns,108.11
chirk_aes_metal,period_ns,6.45
chirk_aes_metal,power_mw,164.96
chirk_aes_metal,setup_slack_ns,0.232604
chirk_aes_metal,synth_cells,81841
chirk_aes_metal,timed_endpoints,75163
chirk_aes_metal,wire_length_um,8.61834e+06

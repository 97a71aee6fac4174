name,figure,value
chirk_aes,bench_block_interval_cycles,100
chirk_aes,bench_latency_cycles,203
chirk_aes,cell_area_um2,1.96007e+06
chirk_aes,core_area_um2,5.06607e+06
chirk_aes,die_area_um2,5.16616e+06
chirk_aes,die_aspect_ratio,1.49976
chirk_aes,excepted_endpoints,13806
chirk_aes,exceptions,32
chirk_aes,hold_slack_ns,0.125465
chirk_aes,latency_spread_cycles,0
chirk_aes,max_delays_ns,108.11
chirk_aes,period_ns,6.45
chirk_aes,power_mw,158.445
chirk_aes,setup_slack_ns,-0.0652
chirk_aes,synth_cells,79862
chirk_aes,timed_endpoints,74505
chirk_aes,wire_length_um,8.15361e+06

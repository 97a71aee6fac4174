# Chirk-AES 170 MHz grade, the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 165000                 # twice the first synthesis at eight lanes (81,444 cells), as at 155 MHz

[limits]
ir_drop_pct = 3                # each rail, static

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip
top_supply_layer = "TopMetal1"

# clocks, functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 5.88               # 170 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "trng_clk"
modes = ["func"]
period_ns = 41.66
uncertainty_ns = [0.05, 0.2]

# clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# west: data in from the secure bus bridge
[[timing.port]]
name = ["din_valid", "din_data", "din_tag", "din_beat"]
modes = ["func"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["din_ready"]
modes = ["func"]
output_ns = [0.0, 2.9]

# east: data out to the DMA engine
[[timing.port]]
name = ["dout_valid", "dout_data", "dout_fault", "dout_beat"]
modes = ["func"]
output_ns = [0.0, 2.6]

# north: round keys from the key manager
[[timing.port]]
name = ["key_valid", "key_data", "key_slot", "key_round", "key_beat"]
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = ["key_ready"]
modes = ["func"]
output_ns = [0.0, 3.2]

# north: entropy on trng_clk
[[timing.port]]
name = ["trng_valid", "trng_data"]
modes = ["func"]
input_ns = [0.0, 18.0]

# south: register port on cfg_clk, alarm
[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr", "cfg_wdata"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["cfg_ack", "cfg_rdata"]
modes = ["func"]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["alarm"]
modes = ["func"]
output_ns = [0.0, 3.2]

# test ports, a tester's share of the period
[[timing.port]]
name = ["test_mode", "scan_en", "scan_in"]
modes = ["func", "shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func", "shift"]
output_pct = [0.0, 30.0]

# functional ports during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 15

# throughput and latency at eight lanes, from the bench's FIGURE lines: 100 cycles a block at
# 170 MHz is 217.6 Mb/s, and the latencies in cycles are those of the 155 MHz design
[[goal]]
figure = "bench_block_interval_cycles"
max = 100

[[goal]]
figure = "bench_max_latency_cycles"
max = 205

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# the outline follows the grade's own cells at 62% utilization, as at 155 MHz, which the
# project's floorplan check holds; the die stays within the 7 mm2 ceiling
[[goal]]
figure = "die_area_um2"
max = 7000000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.45
max = 1.55

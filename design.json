{
  "top": "chirk_aes",
  "files": [
    "rtl/chirk_pkg.sv",
    "rtl/chirk_aes.sv",
    "rtl/chirk_check.sv",
    "rtl/chirk_clock_gate.sv",
    "rtl/chirk_din.sv",
    "rtl/chirk_dout.sv",
    "rtl/chirk_entropy.sv",
    "rtl/chirk_entropy_pool.sv",
    "rtl/chirk_entropy_read.sv",
    "rtl/chirk_entropy_write.sv",
    "rtl/chirk_gf_mul.sv",
    "rtl/chirk_keystore.sv",
    "rtl/chirk_keystream.sv",
    "rtl/chirk_lane.sv",
    "rtl/chirk_lane_mult.sv",
    "rtl/chirk_mixcolumns.sv",
    "rtl/chirk_regs.sv",
    "rtl/chirk_regs_cfg.sv",
    "rtl/chirk_regs_core.sv",
    "rtl/chirk_regs_file.sv",
    "rtl/chirk_reset_clear.sv",
    "rtl/chirk_rst_sync.sv",
    "rtl/chirk_seq.sv",
    "rtl/chirk_seq_control.sv",
    "rtl/chirk_sram_256x32.sv",
    "rtl/chirk_sram_256x64.sv",
    "rtl/chirk_state.sv",
    "rtl/chirk_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "trng_clk",
      "period_ns": 41.66,
      "target_ns": 41.66
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trng_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chirk_aes_tb",
    "files": [
      "tb/chirk_aes_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=keyload",
      "+test=nokey",
      "+test=fault",
      "+test=seeding",
      "+test=resets",
      "+test=reset_beats",
      "+test=reset_sweep +seed=1",
      "+test=reset_sweep +seed=2",
      "+test=regs",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/chirk_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_interval_cycles",
    "claimed": 100
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Masked Processing Unit for IPM-FD, sections II-A and III-B",
      "FIPS-197, Advanced Encryption Standard"
    ]
  }
}

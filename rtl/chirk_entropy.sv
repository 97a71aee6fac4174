module chirk_entropy #(
  parameter int LANES = 8
) (
  input  logic             trng_clk,
  input  logic             trng_rst_n,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  input  logic             trng_valid,
  input  logic [31:0]      trng_data,
  input  logic [LANES-1:0] lane_seeded,
  input  logic             reseed_enable,
  input  logic [15:0]      reseed_interval,
  output logic [LANES-1:0] reseed_valid,
  output logic [31:0]      reseed_data,
  output logic [8:0]       pool_level,
  output logic [15:0]      skipped_reseeds,
  output logic [15:0]      overrun_count,
  output logic             overrun_event
);

  // each domain's reset is also synchronized into the other domain as a clear
  /* verilator lint_off SYNCASYNCNET */
  logic             trng_local_rst_n;
  logic             core_local_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             core_clear;
  logic             trng_clear;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [7:0][31:0] words;
  logic             overrun_toggle;
  logic             clearing;
  logic             pool_space;
  logic             word_valid;
  logic [31:0]      word;
  logic             word_taken;

  // resets
  chirk_reset_clear u_trng_reset (
    .clk           (trng_clk),
    .rst_n         (trng_rst_n),
    .foreign_rst_n (core_local_rst_n),
    .test_mode     (test_mode),
    .local_rst_n   (trng_local_rst_n),
    .foreign_clear (core_clear)
  );

  chirk_reset_clear u_core_reset (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .foreign_rst_n (trng_local_rst_n),
    .test_mode     (test_mode),
    .local_rst_n   (core_local_rst_n),
    .foreign_clear (trng_clear)
  );

  // trng_clk half of the FIFO
  chirk_entropy_write u_write (
    .clk            (trng_clk),
    .rst_n          (trng_local_rst_n),
    .core_clear     (core_clear),
    .trng_valid     (trng_valid),
    .trng_data      (trng_data),
    .read_pointer   (read_pointer),
    .write_pointer  (write_pointer),
    .words          (words),
    .overrun_toggle (overrun_toggle),
    .clearing       (clearing)
  );

  // core_clk half of the FIFO
  chirk_entropy_read u_read (
    .clk            (core_clk),
    .rst_n          (core_local_rst_n),
    .trng_clear     (trng_clear),
    .write_pointer  (write_pointer),
    .words          (words),
    .overrun_toggle (overrun_toggle),
    .clearing       (clearing),
    .read_pointer   (read_pointer),
    .pool_space     (pool_space),
    .word_valid     (word_valid),
    .word           (word),
    .word_taken     (word_taken),
    .overrun_count  (overrun_count),
    .overrun_event  (overrun_event)
  );

  // pool and reseed distribution
  chirk_entropy_pool #(
    .LANES (LANES)
  ) u_pool (
    .clk             (core_clk),
    .rst_n           (core_local_rst_n),
    .word_valid      (word_valid),
    .word            (word),
    .word_taken      (word_taken),
    .pool_space      (pool_space),
    .lane_seeded     (lane_seeded),
    .reseed_enable   (reseed_enable),
    .reseed_interval (reseed_interval),
    .reseed_valid    (reseed_valid),
    .reseed_data     (reseed_data),
    .pool_level      (pool_level),
    .skipped_reseeds (skipped_reseeds)
  );

endmodule

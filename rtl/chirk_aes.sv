module chirk_aes #(
  parameter int LANES = 8,
  parameter int SCAN_CHAINS = 32
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   cfg_clk,
  input  logic                   cfg_rst_n,
  input  logic                   trng_clk,
  input  logic                   trng_rst_n,
  input  logic                   din_valid,
  output logic                   din_ready,
  input  logic [127:0]           din_data,
  input  logic [1:0]             din_beat,
  input  logic [4:0]             din_tag,
  output logic                   dout_valid,
  output logic [127:0]           dout_data,
  output logic [1:0]             dout_beat,
  output logic                   dout_fault,
  input  logic                   key_valid,
  output logic                   key_ready,
  input  logic [127:0]           key_data,
  input  logic [4:0]             key_slot,
  input  logic [3:0]             key_round,
  input  logic [1:0]             key_beat,
  input  logic                   trng_valid,
  input  logic [31:0]            trng_data,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  output logic                   alarm,
  input  logic                   test_mode,
  // scan ports are connected by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int CPL = chirk_pkg::chains_per_lane(LANES);

  logic                    core_reset_n;

  // sequencer
  logic [LANES-1:0]        iss_valid_a;
  logic [LANES-1:0]        iss_slot_a;
  logic [LANES-1:0][1:0]   iss_chain_a;
  logic [LANES-1:0][1:0]   iss_prod_a;
  logic [LANES-1:0]        iss_valid_b;
  logic [LANES-1:0]        iss_slot_b;
  logic [LANES-1:0][1:0]   iss_chain_b;
  logic [LANES-1:0][1:0]   iss_prod_b;
  logic                    ld_valid_a;
  logic                    ld_slot_a;
  logic                    ld_valid_b;
  logic                    ld_slot_b;
  logic                    rd_req_a;
  logic [3:0]              rd_bank_a;
  logic [7:0]              rd_addr_a;
  logic                    rd_req_b;
  logic [3:0]              rd_bank_b;
  logic [7:0]              rd_addr_b;
  logic [7:0]              key_write_a;
  logic [7:0]              key_write_b;
  logic [1:0]              state_write_a;
  logic [1:0]              state_write_b;
  logic [1:0]              state_load_a;
  logic [1:0]              state_load_b;
  logic [1:0]              state_affine_a;
  logic [1:0]              state_affine_b;
  logic                    sbox_slot_a;
  logic                    sbox_slot_b;
  logic [15:0]             mix_select_a;
  logic [15:0]             mix_select_b;
  logic                    ld_buf_a;
  logic                    ld_buf_b;
  logic                    capture_a;
  logic                    capture_b;
  logic                    capture_nokey;
  logic                    capture_faulted_a;
  logic                    capture_faulted_b;
  logic [1:0]              slot_bound_valid;
  logic [9:0]              slot_bound_tag;
  logic                    sequencer_mismatch;

  // state and lanes
  logic [LANES*CPL*32-1:0] sbox_a;
  logic [LANES*CPL*32-1:0] sbox_b;
  logic [LANES*CPL*16-1:0] ld_x_a;
  logic [LANES*CPL*16-1:0] ld_x_b;
  logic [511:0]            result;
  logic [LANES-1:0]        lane_seeded;
  logic [LANES-1:0]        lane_mismatch;
  logic [LANES-1:0]        reseed_valid;
  logic [31:0]             reseed_data;
  logic                    seeded;

  // output
  logic                    block_valid_a;
  logic                    block_valid_b;
  logic                    block_fault_a;
  logic                    block_fault_b;
  logic                    code_error;
  logic                    output_mismatch;
  logic                    fault_event;

  // input buffer and key store
  logic                    k0_req_a;
  logic [7:0]              k0_addr_a;
  logic [63:0]             k0_data_a;
  logic                    k0_req_b;
  logic [7:0]              k0_addr_b;
  logic [63:0]             k0_data_b;
  logic [4:0]              query_tag_a;
  logic                    query_valid_a;
  logic                    query_loading_a;
  logic [4:0]              query_tag_b;
  logic                    query_valid_b;
  logic                    query_loading_b;
  logic                    din_bound;
  logic [4:0]              din_bound_tag;
  logic                    blk_pending;
  logic [4:0]              blk_tag_a;
  logic [4:0]              blk_tag_b;
  logic                    blk_nokey_a;
  logic                    blk_nokey_b;
  logic                    blk_bound;
  logic                    last_window;
  logic                    last_taken;
  logic [511:0]            buf_data;
  logic                    framing_event;
  logic                    nokey_event;
  logic                    input_mismatch;
  logic [63:0]             rd_data_a;
  logic [63:0]             rd_data_b;
  logic [31:0]             slot_valid_bits;
  logic [31:0]             slot_loading_bits;
  logic                    keyseq_event;
  logic                    keystore_mismatch;

  // register port and entropy
  logic                    alarm_clear;
  logic                    cancel_valid;
  logic [4:0]              cancel_slot;
  logic                    reseed_enable;
  logic [15:0]             reseed_interval;
  logic [8:0]              pool_level;
  logic [15:0]             skipped_reseeds;
  logic [15:0]             overrun_count;
  logic                    overrun_event;

  assign scan_out = '0;

  chirk_rst_sync u_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  // multiply lanes
  for (genvar l = 0; l < LANES; l++) begin : u_lane
    chirk_lane #(
      .CPL   (CPL),
      .INDEX (l)
    ) u_lane (
      .clk          (core_clk),
      .rst_n        (core_reset_n),
      .test_mode    (test_mode),
      .iss_valid_a  (iss_valid_a[l]),
      .iss_slot_a   (iss_slot_a[l]),
      .iss_chain_a  (iss_chain_a[l]),
      .iss_prod_a   (iss_prod_a[l]),
      .iss_valid_b  (iss_valid_b[l]),
      .iss_slot_b   (iss_slot_b[l]),
      .iss_chain_b  (iss_chain_b[l]),
      .iss_prod_b   (iss_prod_b[l]),
      .ld_valid_a   (ld_valid_a),
      .ld_slot_a    (ld_slot_a),
      .ld_x_a       (ld_x_a[l * CPL * 16 +: CPL * 16]),
      .ld_valid_b   (ld_valid_b),
      .ld_slot_b    (ld_slot_b),
      .ld_x_b       (ld_x_b[l * CPL * 16 +: CPL * 16]),
      .sbox_a       (sbox_a[l * CPL * 32 +: CPL * 32]),
      .sbox_b       (sbox_b[l * CPL * 32 +: CPL * 32]),
      .reseed_valid (reseed_valid[l]),
      .reseed_data  (reseed_data),
      .seeded       (lane_seeded[l]),
      .mismatch     (lane_mismatch[l])
    );
  end

  assign seeded = &lane_seeded;

  chirk_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .blk_pending     (blk_pending),
    .blk_tag_a       (blk_tag_a),
    .blk_tag_b       (blk_tag_b),
    .blk_nokey_a     (blk_nokey_a),
    .blk_nokey_b     (blk_nokey_b),
    .blk_bound       (blk_bound),
    .last_taken      (last_taken),
    .last_window     (last_window),
    .iss_valid_a     (iss_valid_a),
    .iss_slot_a      (iss_slot_a),
    .iss_chain_a     (iss_chain_a),
    .iss_prod_a      (iss_prod_a),
    .iss_valid_b     (iss_valid_b),
    .iss_slot_b      (iss_slot_b),
    .iss_chain_b     (iss_chain_b),
    .iss_prod_b      (iss_prod_b),
    .ld_valid_a      (ld_valid_a),
    .ld_slot_a       (ld_slot_a),
    .ld_valid_b      (ld_valid_b),
    .ld_slot_b       (ld_slot_b),
    .rd_req_a        (rd_req_a),
    .rd_bank_a       (rd_bank_a),
    .rd_addr_a       (rd_addr_a),
    .rd_req_b        (rd_req_b),
    .rd_bank_b       (rd_bank_b),
    .rd_addr_b       (rd_addr_b),
    .key_write_a     (key_write_a),
    .key_write_b     (key_write_b),
    .state_write_a   (state_write_a),
    .state_write_b   (state_write_b),
    .state_load_a    (state_load_a),
    .state_load_b    (state_load_b),
    .state_affine_a  (state_affine_a),
    .state_affine_b  (state_affine_b),
    .sbox_slot_a     (sbox_slot_a),
    .sbox_slot_b     (sbox_slot_b),
    .mix_select_a    (mix_select_a),
    .mix_select_b    (mix_select_b),
    .ld_buf_a        (ld_buf_a),
    .ld_buf_b        (ld_buf_b),
    .capture_a       (capture_a),
    .capture_b       (capture_b),
    .capture_nokey   (capture_nokey),
    .capture_faulted_a (capture_faulted_a),
    .capture_faulted_b (capture_faulted_b),
    .bound_valid     (slot_bound_valid),
    .bound_tag       (slot_bound_tag),
    .mismatch        (sequencer_mismatch)
  );

  chirk_state #(
    .LANES (LANES)
  ) u_state (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_mode      (test_mode),
    .key_write_a    (key_write_a),
    .key_write_b    (key_write_b),
    .rd_data_a      (rd_data_a),
    .rd_data_b      (rd_data_b),
    .state_write_a  (state_write_a),
    .state_write_b  (state_write_b),
    .state_load_a   (state_load_a),
    .state_load_b   (state_load_b),
    .state_affine_a (state_affine_a),
    .state_affine_b (state_affine_b),
    .sbox_slot_a    (sbox_slot_a),
    .sbox_slot_b    (sbox_slot_b),
    .mix_select_a   (mix_select_a),
    .mix_select_b   (mix_select_b),
    .ld_buf_a       (ld_buf_a),
    .ld_buf_b       (ld_buf_b),
    .buf_data       (buf_data),
    .sbox_a         (sbox_a),
    .sbox_b         (sbox_b),
    .ld_x_a         (ld_x_a),
    .ld_x_b         (ld_x_b),
    .result         (result)
  );

  chirk_check u_check (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .capture_a          (capture_a),
    .capture_b          (capture_b),
    .capture_nokey      (capture_nokey),
    .capture_faulted_a  (capture_faulted_a),
    .capture_faulted_b  (capture_faulted_b),
    .code_error         (code_error),
    .output_mismatch    (output_mismatch),
    .sequencer_mismatch (sequencer_mismatch),
    .lane_mismatch      (|lane_mismatch),
    .keystore_mismatch  (keystore_mismatch),
    .input_mismatch     (input_mismatch),
    .alarm_clear        (alarm_clear),
    .block_valid_a      (block_valid_a),
    .block_valid_b      (block_valid_b),
    .block_fault_a      (block_fault_a),
    .block_fault_b      (block_fault_b),
    .alarm              (alarm),
    .fault_event        (fault_event)
  );

  chirk_dout u_dout (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .test_mode     (test_mode),
    .capture_a     (capture_a),
    .capture_b     (capture_b),
    .result        (result),
    .block_valid_a (block_valid_a),
    .block_valid_b (block_valid_b),
    .block_fault_a (block_fault_a),
    .block_fault_b (block_fault_b),
    .code_error    (code_error),
    .mismatch      (output_mismatch),
    .dout_valid    (dout_valid),
    .dout_data     (dout_data),
    .dout_beat     (dout_beat),
    .dout_fault    (dout_fault)
  );

  chirk_din u_din (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .din_valid     (din_valid),
    .din_ready     (din_ready),
    .din_data      (din_data),
    .din_beat      (din_beat),
    .din_tag       (din_tag),
    .seeded        (seeded),
    .k0_req_a      (k0_req_a),
    .k0_addr_a     (k0_addr_a),
    .k0_data_a     (k0_data_a),
    .k0_req_b      (k0_req_b),
    .k0_addr_b     (k0_addr_b),
    .k0_data_b     (k0_data_b),
    .query_tag_a     (query_tag_a),
    .query_valid_a   (query_valid_a),
    .query_loading_a (query_loading_a),
    .query_tag_b     (query_tag_b),
    .query_valid_b   (query_valid_b),
    .query_loading_b (query_loading_b),
    .bound         (din_bound),
    .bound_tag     (din_bound_tag),
    .blk_pending   (blk_pending),
    .blk_tag_a     (blk_tag_a),
    .blk_tag_b     (blk_tag_b),
    .blk_nokey_a   (blk_nokey_a),
    .blk_nokey_b   (blk_nokey_b),
    .blk_bound     (blk_bound),
    .last_window   (last_window),
    .last_taken    (last_taken),
    .buf_data      (buf_data),
    .framing_event (framing_event),
    .nokey_event   (nokey_event),
    .mismatch      (input_mismatch)
  );

  chirk_keystore u_keystore (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .test_mode         (test_mode),
    .key_valid         (key_valid),
    .key_ready         (key_ready),
    .key_data          (key_data),
    .key_slot          (key_slot),
    .key_round         (key_round),
    .key_beat          (key_beat),
    .rd_req_a          (rd_req_a),
    .rd_bank_a         (rd_bank_a),
    .rd_addr_a         (rd_addr_a),
    .rd_data_a         (rd_data_a),
    .rd_req_b          (rd_req_b),
    .rd_bank_b         (rd_bank_b),
    .rd_addr_b         (rd_addr_b),
    .rd_data_b         (rd_data_b),
    .k0_req_a          (k0_req_a),
    .k0_addr_a         (k0_addr_a),
    .k0_data_a         (k0_data_a),
    .k0_req_b          (k0_req_b),
    .k0_addr_b         (k0_addr_b),
    .k0_data_b         (k0_data_b),
    .query_tag_a       (query_tag_a),
    .query_valid_a     (query_valid_a),
    .query_loading_a   (query_loading_a),
    .query_tag_b       (query_tag_b),
    .query_valid_b     (query_valid_b),
    .query_loading_b   (query_loading_b),
    .bound_valid       ({slot_bound_valid, din_bound}),
    .bound_tag         ({slot_bound_tag, din_bound_tag}),
    .cancel_valid      (cancel_valid),
    .cancel_slot       (cancel_slot),
    .slot_valid_bits   (slot_valid_bits),
    .slot_loading_bits (slot_loading_bits),
    .keyseq_event      (keyseq_event),
    .mismatch          (keystore_mismatch)
  );

  chirk_entropy #(
    .LANES (LANES)
  ) u_entropy (
    .trng_clk        (trng_clk),
    .trng_rst_n      (trng_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .trng_valid      (trng_valid),
    .trng_data       (trng_data),
    .lane_seeded     (lane_seeded),
    .reseed_enable   (reseed_enable),
    .reseed_interval (reseed_interval),
    .reseed_valid    (reseed_valid),
    .reseed_data     (reseed_data),
    .pool_level      (pool_level),
    .skipped_reseeds (skipped_reseeds),
    .overrun_count   (overrun_count),
    .overrun_event   (overrun_event)
  );

  chirk_regs u_regs (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .cfg_req           (cfg_req),
    .cfg_we            (cfg_we),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .lanes             (8'(LANES)),
    .seeded            (seeded),
    .alarm             (alarm),
    .pool_level        (pool_level),
    .skipped_reseeds   (skipped_reseeds),
    .overrun_count     (overrun_count),
    .slot_valid_bits   (slot_valid_bits),
    .slot_loading_bits (slot_loading_bits),
    .fault_event       (fault_event),
    .nokey_event       (nokey_event),
    .keyseq_event      (keyseq_event),
    .framing_event     (framing_event),
    .overrun_event     (overrun_event),
    .alarm_clear       (alarm_clear),
    .cancel_valid      (cancel_valid),
    .cancel_slot       (cancel_slot),
    .reseed_enable     (reseed_enable),
    .reseed_interval   (reseed_interval)
  );

endmodule

module chirk_seq #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // input buffer
  input  logic                  blk_pending,
  input  logic [4:0]            blk_tag_a,
  input  logic [4:0]            blk_tag_b,
  input  logic                  blk_nokey_a,
  input  logic                  blk_nokey_b,
  input  logic                  blk_bound,
  input  logic                  last_taken,
  output logic                  last_window,

  // lane issue, one register copy per lane, and lane load
  output logic [LANES-1:0]      iss_valid_a,
  output logic [LANES-1:0]      iss_slot_a,
  output logic [LANES-1:0][1:0] iss_chain_a,
  output logic [LANES-1:0][1:0] iss_prod_a,
  output logic [LANES-1:0]      iss_valid_b,
  output logic [LANES-1:0]      iss_slot_b,
  output logic [LANES-1:0][1:0] iss_chain_b,
  output logic [LANES-1:0][1:0] iss_prod_b,
  output logic                  ld_valid_a,
  output logic                  ld_slot_a,
  output logic                  ld_valid_b,
  output logic                  ld_slot_b,

  // round key reads
  output logic                  rd_req_a,
  output logic [3:0]            rd_bank_a,
  output logic [7:0]            rd_addr_a,
  output logic                  rd_req_b,
  output logic [3:0]            rd_bank_b,
  output logic [7:0]            rd_addr_b,

  // state and key register
  output logic [7:0]            key_write_a,
  output logic [7:0]            key_write_b,
  output logic [1:0]            state_write_a,
  output logic [1:0]            state_write_b,
  output logic [1:0]            state_load_a,
  output logic [1:0]            state_load_b,
  output logic [1:0]            state_affine_a,
  output logic [1:0]            state_affine_b,
  output logic                  sbox_slot_a,
  output logic                  sbox_slot_b,
  output logic [15:0]           mix_select_a,
  output logic [15:0]           mix_select_b,
  output logic                  ld_buf_a,
  output logic                  ld_buf_b,

  // result capture
  output logic                  capture_a,
  output logic                  capture_b,
  output logic                  capture_nokey,
  output logic                  capture_faulted_a,
  output logic                  capture_faulted_b,

  // blocks bound to their key, slots A and B
  output logic [1:0]            bound_valid,
  output logic [9:0]            bound_tag,

  output logic                  mismatch
);

  logic            parity_a;
  logic [1:0]      busy_a;
  logic [1:0][3:0] round_a;
  logic [1:0][5:0] phase_a;
  logic [1:0][4:0] tag_a;
  logic [1:0]      nokey_a;
  logic [1:0]      bound_a;
  logic            window_a;
  logic            window_delay_a;
  logic [1:0]      load_ready_a;
  logic [1:0]      load_a;
  logic [1:0]      state_mix_a;
  logic            mix_slot_a;

  logic            parity_b;
  logic [1:0]      busy_b;
  logic [1:0][3:0] round_b;
  logic [1:0][5:0] phase_b;
  logic [1:0][4:0] tag_b;
  logic [1:0]      nokey_b;
  logic [1:0]      bound_b;
  logic            window_b;
  logic            window_delay_b;
  logic [1:0]      load_ready_b;
  logic [1:0]      load_b;
  logic [1:0]      state_mix_b;
  logic            mix_slot_b;

  logic            copies_differ;
  logic [1:0]      faulted_a;
  logic [1:0]      faulted_b;

  // set A copy
  chirk_seq_control #(
    .LANES (LANES),
    .SET   (0)
  ) u_control_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .blk_pending  (blk_pending),
    .blk_tag      (blk_tag_a),
    .blk_nokey    (blk_nokey_a),
    .blk_bound    (blk_bound),
    .last_taken   (last_taken),
    .parity       (parity_a),
    .busy         (busy_a),
    .round        (round_a),
    .phase        (phase_a),
    .tag          (tag_a),
    .nokey        (nokey_a),
    .bound        (bound_a),
    .window       (window_a),
    .window_delay (window_delay_a),
    .load_ready   (load_ready_a),
    .load         (load_a),
    .iss_valid    (iss_valid_a),
    .iss_slot     (iss_slot_a),
    .iss_chain    (iss_chain_a),
    .iss_prod     (iss_prod_a),
    .rd_req       (rd_req_a),
    .rd_bank      (rd_bank_a),
    .rd_addr      (rd_addr_a),
    .key_write    (key_write_a),
    .state_write  (state_write_a),
    .state_affine (state_affine_a),
    .state_mix    (state_mix_a),
    .sbox_slot    (sbox_slot_a),
    .mix_slot     (mix_slot_a),
    .mix_select   (mix_select_a),
    .capture      (capture_a)
  );

  // set B copy
  chirk_seq_control #(
    .LANES (LANES),
    .SET   (1)
  ) u_control_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .blk_pending  (blk_pending),
    .blk_tag      (blk_tag_b),
    .blk_nokey    (blk_nokey_b),
    .blk_bound    (blk_bound),
    .last_taken   (last_taken),
    .parity       (parity_b),
    .busy         (busy_b),
    .round        (round_b),
    .phase        (phase_b),
    .tag          (tag_b),
    .nokey        (nokey_b),
    .bound        (bound_b),
    .window       (window_b),
    .window_delay (window_delay_b),
    .load_ready   (load_ready_b),
    .load         (load_b),
    .iss_valid    (iss_valid_b),
    .iss_slot     (iss_slot_b),
    .iss_chain    (iss_chain_b),
    .iss_prod     (iss_prod_b),
    .rd_req       (rd_req_b),
    .rd_bank      (rd_bank_b),
    .rd_addr      (rd_addr_b),
    .key_write    (key_write_b),
    .state_write  (state_write_b),
    .state_affine (state_affine_b),
    .state_mix    (state_mix_b),
    .sbox_slot    (sbox_slot_b),
    .mix_slot     (mix_slot_b),
    .mix_select   (mix_select_b),
    .capture      (capture_b)
  );

  assign last_window = window_a;

  // Loads select the input buffer on the registered load_ready, since no other write of the
  // slot and no lane load from the state can fall in that cycle. Only the enables wait for
  // last_taken.
  assign state_load_a = load_ready_a;
  assign state_load_b = load_ready_b;
  assign ld_buf_a = |load_ready_a;
  assign ld_buf_b = |load_ready_b;
  assign ld_valid_a = |state_mix_a | |load_a;
  assign ld_valid_b = |state_mix_b | |load_b;
  assign ld_slot_a = mix_slot_a;
  assign ld_slot_b = mix_slot_b;

  // copy comparison
  assign copies_differ = (parity_a != parity_b)
                       | (busy_a != busy_b)
                       | (round_a != round_b)
                       | (phase_a != phase_b)
                       | (tag_a != tag_b)
                       | (nokey_a != nokey_b)
                       | (bound_a != bound_b)
                       | (window_a != window_b)
                       | (window_delay_a != window_delay_b)
                       | (load_ready_a != load_ready_b)
                       | (iss_valid_a != iss_valid_b)
                       | (iss_slot_a != iss_slot_b)
                       | (iss_chain_a != iss_chain_b)
                       | (iss_prod_a != iss_prod_b)
                       | (state_write_a != state_write_b)
                       | (state_affine_a != state_affine_b)
                       | (state_mix_a != state_mix_b)
                       | (sbox_slot_a != sbox_slot_b)
                       | (mix_slot_a != mix_slot_b)
                       | (mix_select_a != mix_select_b)
                       | (capture_a != capture_b)
                       | (faulted_a != faulted_b);

  // A mismatch marks the blocks of both slots, and a load clears the mark of its slot. The marks
  // are held once for each copy and compared, so that a flipped mark raises the alarm too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
      faulted_a <= '0;
      faulted_b <= '0;
    end else begin
      mismatch <= copies_differ;
      for (int s = 0; s < 2; s++) begin
        faulted_a[s] <= (faulted_a[s] & ~load_a[s]) | mismatch;
        faulted_b[s] <= (faulted_b[s] & ~load_b[s]) | mismatch;
      end
    end
  end

  // flags of the slot that leaves
  assign capture_nokey = nokey_a[mix_slot_a] | nokey_b[mix_slot_b];
  assign capture_faulted_a = faulted_a[mix_slot_a] | mismatch;
  assign capture_faulted_b = faulted_b[mix_slot_b] | mismatch;

  // slot entries of the key store binding, held through the load cycle
  assign bound_valid[0] = (busy_a[0] & bound_a[0]) | (load_a[0] & blk_bound);
  assign bound_valid[1] = (busy_a[1] & bound_a[1]) | (load_a[1] & blk_bound);
  assign bound_tag[4:0] = load_a[0] ? blk_tag_a : tag_a[0];
  assign bound_tag[9:5] = load_a[1] ? blk_tag_a : tag_a[1];

endmodule

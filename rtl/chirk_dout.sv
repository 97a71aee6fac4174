module chirk_dout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         capture_a,
  input  logic         capture_b,
  input  logic [511:0] result,
  input  logic         block_valid_a,
  input  logic         block_valid_b,
  input  logic         block_fault_a,
  input  logic         block_fault_b,

  output logic         code_error,
  output logic         mismatch,

  output logic         dout_valid,
  output logic [127:0] dout_data,
  output logic [1:0]   dout_beat,
  output logic         dout_fault
);

  import chirk_pkg::*;

  logic         buffer_a_clk;
  logic         buffer_b_clk;
  logic [255:0] buffer_a;
  logic [255:0] buffer_b;
  logic [511:0] buffer;
  logic [127:0] left_next;
  logic [127:0] right_next;
  logic [127:0] left_q;
  logic [127:0] right_q;

  // both sides of the consistency test, a0 ^ b0 and LA*a1 ^ LB*b1
  for (genvar i = 0; i < 16; i++) begin : u_byte
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] b0;
    logic [7:0] b1;

    assign a0 = result[8 * i +: 8];
    assign a1 = result[128 + 8 * i +: 8];
    assign b0 = result[256 + 8 * i +: 8];
    assign b1 = result[384 + 8 * i +: 8];

    assign left_next[8 * i +: 8] = a0 ^ b0;
    assign right_next[8 * i +: 8] = gf_mul(CODE_A, a1) ^ gf_mul(CODE_B, b1);
  end

  // result buffer and check sides
  // Each half and its check side share one copy's gated clock and load only when the other copy
  // captures too. One copy alone can then neither rewrite a half while it leaves nor skip a half
  // without the check sides disagreeing.
  chirk_clock_gate u_buffer_a_gate (
    .clk       (clk),
    .enable    (capture_a),
    .test_mode (test_mode),
    .gated_clk (buffer_a_clk)
  );

  chirk_clock_gate u_buffer_b_gate (
    .clk       (clk),
    .enable    (capture_b),
    .test_mode (test_mode),
    .gated_clk (buffer_b_clk)
  );

  always_ff @(posedge buffer_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_a <= '0;
      left_q <= '0;
    end else if (capture_b) begin
      buffer_a <= result[255:0];
      left_q <= left_next;
    end
  end

  always_ff @(posedge buffer_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_b <= '0;
      right_q <= '0;
    end else if (capture_a) begin
      buffer_b <= result[511:256];
      right_q <= right_next;
    end
  end

  assign buffer = {buffer_b, buffer_a};
  assign code_error = |(left_q ^ right_q);

  // beat sequencers, one under each copy of the control
  logic [1:0]      block_valid;
  logic [1:0]      block_fault;
  logic [1:0]      copy_sending;
  logic [1:0]      copy_valid;
  logic [1:0][1:0] copy_beat;
  logic [1:0]      copy_fault;
  logic [1:0]      valid_next;
  logic [1:0][1:0] beat_next;
  logic [1:0]      fault_next;

  assign block_valid[0] = block_valid_a;
  assign block_valid[1] = block_valid_b;
  assign block_fault[0] = block_fault_a;
  assign block_fault[1] = block_fault_b;

  for (genvar c = 0; c < 2; c++) begin : u_copy
    logic       sending;
    logic       valid;
    logic [1:0] beat;
    logic       fault;
    logic       sending_next;

    // A block arrives only when no block leaves, so one that comes while beats are sent is a
    // fault and marks the rest of the block.
    always_comb begin
      if (sending) begin
        sending_next = beat != 2'd2;
        valid_next[c] = 1'b1;
        beat_next[c] = beat + 2'd1;
        fault_next[c] = fault | block_valid[c];
      end else if (block_valid[c]) begin
        sending_next = 1'b1;
        valid_next[c] = 1'b1;
        beat_next[c] = 2'd0;
        fault_next[c] = block_fault[c];
      end else begin
        sending_next = 1'b0;
        valid_next[c] = 1'b0;
        beat_next[c] = 2'd0;
        fault_next[c] = 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sending <= 1'b0;
        valid <= 1'b0;
        beat <= '0;
        fault <= 1'b0;
      end else begin
        sending <= sending_next;
        valid <= valid_next[c];
        beat <= beat_next[c];
        fault <= fault_next[c];
      end
    end

    assign copy_sending[c] = sending;
    assign copy_valid[c] = valid;
    assign copy_beat[c] = beat;
    assign copy_fault[c] = fault;
  end

  // data register, under copy A
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_data <= '0;
    end else if (valid_next[0] && !fault_next[0]) begin
      dout_data <= buffer[128 * beat_next[0] +: 128];
    end else begin
      dout_data <= '0;
    end
  end

  // port
  // A disagreement of the copies marks the beat in which it shows, so an upset in this stage
  // can raise dout_fault from a later beat of a block on. The beat number is the OR of both
  // copies, so that beat 0 shows only where both copies start a block.
  logic copies_differ;

  assign copies_differ = (copy_valid[0] != copy_valid[1]) | (copy_beat[0] != copy_beat[1]);
  assign dout_valid = copy_valid[0] | copy_valid[1];
  assign dout_beat = copy_beat[0] | copy_beat[1];
  assign dout_fault = copy_fault[0] | copy_fault[1] | copies_differ;
  assign mismatch = copies_differ | (copy_fault[0] != copy_fault[1]) | (copy_sending[0] != copy_sending[1]);

endmodule

module chirk_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // result of the slot that leaves
  input  logic         capture_a,
  input  logic         capture_b,
  input  logic         capture_nokey,
  input  logic         capture_faulted,
  input  logic [511:0] result,

  // control mismatches
  input  logic         sequencer_mismatch,
  input  logic         lane_mismatch,
  input  logic         keystore_mismatch,
  input  logic         alarm_clear,

  // to the output buffer, in the cycle after the capture
  output logic         block_valid,
  output logic         block_fault,

  output logic         alarm,
  output logic         fault_event
);

  import chirk_pkg::*;

  logic [127:0] left_next;
  logic [127:0] right_next;
  logic         left_clk;
  logic         right_clk;
  logic [127:0] left_q;
  logic [127:0] right_q;
  logic         valid_q;
  logic         split_q;
  logic         nokey_q;
  logic         faulted_q;
  logic         control_q;
  logic         code_error;
  logic         block_alarm;
  logic         control_mismatch;
  logic         new_fault;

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

  // The two sides are written under the two copies of the capture, so that a capture missed by
  // one copy leaves sides of different blocks.
  chirk_clock_gate u_left_gate (
    .clk       (clk),
    .enable    (capture_a),
    .test_mode (test_mode),
    .gated_clk (left_clk)
  );

  chirk_clock_gate u_right_gate (
    .clk       (clk),
    .enable    (capture_b),
    .test_mode (test_mode),
    .gated_clk (right_clk)
  );

  always_ff @(posedge left_clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q <= '0;
    end else begin
      left_q <= left_next;
    end
  end

  always_ff @(posedge right_clk or negedge rst_n) begin
    if (!rst_n) begin
      right_q <= '0;
    end else begin
      right_q <= right_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      split_q <= 1'b0;
      nokey_q <= 1'b0;
      faulted_q <= 1'b0;
    end else begin
      valid_q <= capture_a;
      split_q <= capture_a ^ capture_b;
      nokey_q <= capture_nokey;
      faulted_q <= capture_faulted;
    end
  end

  // byte comparison
  assign code_error = |(left_q ^ right_q);
  assign block_valid = valid_q;
  assign block_fault = code_error | nokey_q | faulted_q | split_q;

  // A capture by one copy alone raises the alarm. It sends a faulted block only where it is set
  // A's copy, which paces the output.
  assign block_alarm = split_q | (valid_q & code_error & ~nokey_q);
  assign control_mismatch = sequencer_mismatch | lane_mismatch | keystore_mismatch;
  assign new_fault = block_alarm | control_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm <= 1'b0;
      control_q <= 1'b0;
      fault_event <= 1'b0;
    end else begin
      alarm <= new_fault | (alarm & ~alarm_clear);
      control_q <= control_mismatch;
      fault_event <= block_alarm | (control_mismatch & ~control_q);
    end
  end

endmodule

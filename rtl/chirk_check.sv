module chirk_check (
  input  logic clk,
  input  logic rst_n,

  // flags of the slot that leaves
  input  logic capture_a,
  input  logic capture_b,
  input  logic capture_nokey,
  input  logic capture_faulted_a,
  input  logic capture_faulted_b,

  // output buffer
  input  logic code_error,
  input  logic output_mismatch,

  // control mismatches
  input  logic sequencer_mismatch,
  input  logic lane_mismatch,
  input  logic keystore_mismatch,
  input  logic input_mismatch,
  input  logic alarm_clear,

  // to the output sequencers, in the cycle after the capture
  output logic block_valid_a,
  output logic block_valid_b,
  output logic block_fault_a,
  output logic block_fault_b,

  output logic alarm,
  output logic fault_event
);

  logic valid_q_a;
  logic valid_q_b;
  logic split_q;
  logic nokey_q_a;
  logic nokey_q_b;
  logic faulted_q_a;
  logic faulted_q_b;
  logic control_q;
  logic block_alarm;
  logic control_mismatch;
  logic new_fault;

  // each flag is held once for each copy of the output sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q_a <= 1'b0;
      valid_q_b <= 1'b0;
      split_q <= 1'b0;
      nokey_q_a <= 1'b0;
      nokey_q_b <= 1'b0;
      faulted_q_a <= 1'b0;
      faulted_q_b <= 1'b0;
    end else begin
      valid_q_a <= capture_a;
      valid_q_b <= capture_b;
      split_q <= capture_a ^ capture_b;
      nokey_q_a <= capture_nokey;
      nokey_q_b <= capture_nokey;
      faulted_q_a <= capture_faulted_a;
      faulted_q_b <= capture_faulted_b;
    end
  end

  assign block_valid_a = valid_q_a;
  assign block_valid_b = valid_q_b;
  assign block_fault_a = code_error | nokey_q_a | faulted_q_a | split_q;
  assign block_fault_b = code_error | nokey_q_b | faulted_q_b | split_q;

  // A capture by one copy alone raises the alarm, and so does a code error of a keyed block.
  assign block_alarm = split_q | ((valid_q_a | valid_q_b) & code_error & ~nokey_q_a & ~nokey_q_b);
  assign control_mismatch = sequencer_mismatch | lane_mismatch | keystore_mismatch | input_mismatch
                          | output_mismatch;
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

module chirk_dout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         capture_a,
  input  logic         capture_b,
  input  logic [511:0] result,
  input  logic         block_valid,
  input  logic         block_fault,

  output logic         dout_valid,
  output logic [127:0] dout_data,
  output logic [1:0]   dout_beat,
  output logic         dout_fault
);

  logic         buffer_a_clk;
  logic         buffer_b_clk;
  logic [255:0] buffer_a;
  logic [255:0] buffer_b;
  logic [511:0] buffer;
  logic         sending;
  logic [1:0]   beat_next;
  logic [127:0] share;

  // result buffer, one half under each copy of the capture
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
    end else begin
      buffer_a <= result[255:0];
    end
  end

  always_ff @(posedge buffer_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_b <= '0;
    end else begin
      buffer_b <= result[511:256];
    end
  end

  assign buffer = {buffer_b, buffer_a};

  // beats 1 to 3 follow beat 0
  assign beat_next = block_valid ? 2'd0 : dout_beat + 2'd1;
  assign share = buffer[128 * beat_next +: 128];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
      dout_valid <= 1'b0;
      dout_data <= '0;
      dout_beat <= '0;
      dout_fault <= 1'b0;
    end else if (block_valid) begin
      sending <= 1'b1;
      dout_valid <= 1'b1;
      dout_data <= block_fault ? '0 : share;
      dout_beat <= 2'd0;
      dout_fault <= block_fault;
    end else if (sending) begin
      sending <= dout_beat != 2'd2;
      dout_valid <= 1'b1;
      dout_data <= dout_fault ? '0 : share;
      dout_beat <= beat_next;
    end else begin
      dout_valid <= 1'b0;
      dout_data <= '0;
      dout_beat <= 2'd0;
      dout_fault <= 1'b0;
    end
  end

endmodule

module chirk_reset_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic foreign_rst_n,
  input  logic test_mode,
  output logic local_rst_n,
  output logic foreign_clear
);

  logic foreign_running;

  chirk_rst_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (local_rst_n)
  );

  // the other domain counts as held in reset until its release is seen here
  chirk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_foreign_sync (
    .clk      (clk),
    .rst_n    (local_rst_n),
    .async_in (foreign_rst_n),
    .sync_out (foreign_running)
  );

  assign foreign_clear = ~foreign_running;

endmodule

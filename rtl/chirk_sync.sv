module chirk_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= RESET_VALUE;
      stage2 <= RESET_VALUE;
    end else begin
      stage1 <= async_in;
      stage2 <= stage1;
    end
  end

  // further stages, where a signal must arrive after a reset that is synchronized beside it
  if (STAGES > 2) begin : g_tail
    logic [WIDTH-1:0] tail [STAGES-2];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int i = 0; i < STAGES - 2; i++) begin
          tail[i] <= RESET_VALUE;
        end
      end else begin
        tail[0] <= stage2;
        for (int i = 1; i < STAGES - 2; i++) begin
          tail[i] <= tail[i - 1];
        end
      end
    end

    assign sync_out = tail[STAGES-3];
  end else begin : g_short
    assign sync_out = stage2;
  end

endmodule

module chirk_regs_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_clear,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [15:0] request_data,
  output logic        ack_toggle,
  output logic [31:0] read_data,
  output logic        access_valid,
  output logic        access_write,
  output logic [5:0]  access_address,
  output logic [15:0] access_data,
  input  logic [31:0] access_read_data
);

  logic request_synced;
  logic request_seen;
  logic accept;

  // three stages, so that a port reset is always seen before the cleared request toggle
  chirk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .STAGES      (3)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  assign accept = ~cfg_clear & (request_synced != request_seen);

  // request capture
  always_ff @(posedge clk) begin
    if (accept) begin
      access_write <= request_write;
      access_address <= request_address;
      access_data <= request_data;
    end
  end

  // toggles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_valid <= 1'b0;
      ack_toggle <= 1'b0;
    end else begin
      if (cfg_clear) begin
        request_seen <= 1'b0;
        access_valid <= 1'b0;
        ack_toggle <= 1'b0;
      end else begin
        access_valid <= accept;
        if (accept) begin
          request_seen <= request_synced;
        end
        if (access_valid) begin
          ack_toggle <= request_seen;
        end
      end
    end
  end

  // read data hold, without reset so that an access acknowledged just before a core reset
  // returns its own data
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= access_write ? '0 : access_read_data;
    end
  end

endmodule

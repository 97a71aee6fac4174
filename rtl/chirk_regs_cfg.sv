module chirk_regs_cfg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_clear,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:2]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request_toggle,
  output logic        request_write,
  output logic [5:0]  request_address,
  output logic [15:0] request_data,
  input  logic        ack_toggle,
  input  logic [31:0] read_data
);

  logic pending;
  logic sent;
  logic ack_synced;
  logic start;
  logic send;
  logic done;

  // three stages, so that a core reset is always seen before the cleared ack toggle
  chirk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .STAGES      (3)
  ) u_ack_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ack_toggle),
    .sync_out (ack_synced)
  );

  assign start = cfg_req & ~cfg_ack & ~pending;
  assign send = ~core_clear & ~sent & (start | pending);
  assign done = pending & sent & ~core_clear & (ack_synced == request_toggle);

  // request hold, without reset so that a port reset never changes a word that the core
  // may be sampling
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= cfg_we;
      request_address <= cfg_addr;
      request_data <= cfg_wdata;
    end
  end

  // request toggle
  // a core reset clears the toggle and keeps the request, which is sent again once the core runs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      sent <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      if (start) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end

      if (core_clear) begin
        sent <= 1'b0;
        request_toggle <= 1'b0;
      end else if (done) begin
        sent <= 1'b0;
      end else if (send) begin
        sent <= 1'b1;
        request_toggle <= ~request_toggle;
      end
    end
  end

  // acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      if (done) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= read_data;
      end else if (!cfg_req) begin
        cfg_ack <= 1'b0;
      end
    end
  end

endmodule

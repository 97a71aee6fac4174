module chirk_entropy_read (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             trng_clear,
  input  logic [3:0]       write_pointer,
  input  logic [7:0][31:0] words,
  input  logic             overrun_toggle,
  input  logic             clearing,
  output logic [3:0]       read_pointer,
  input  logic             pool_space,
  output logic             word_valid,
  output logic [31:0]      word,
  input  logic             word_taken,
  output logic [15:0]      overrun_count,
  output logic             overrun_event
);

  logic [3:0] write_synced;
  logic       overrun_synced;
  logic       clearing_synced;
  logic       clearing_seen;
  logic       running;
  logic       overrun_seen;
  logic       overrun_new;
  logic [3:0] read_count;
  logic [3:0] read_next;
  logic       pop;

  // three stages on the pointer and the toggle, two on the clear, so that a value changed by a
  // trng reset never arrives before that reset
  chirk_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0),
    .STAGES      (3)
  ) u_write_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (write_pointer),
    .sync_out (write_synced)
  );

  chirk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0),
    .STAGES      (3)
  ) u_overrun_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (overrun_toggle),
    .sync_out (overrun_synced)
  );

  chirk_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_clearing_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (clearing),
    .sync_out (clearing_synced)
  );

  // after a core reset the FIFO stays shut until the trng half is seen to clear and to finish,
  // because that half can take longer than the core reset to react to it
  assign running = clearing_seen & ~clearing_synced & ~trng_clear;
  assign pop = running & (write_synced != read_pointer) & ~word_valid & pool_space;
  assign overrun_new = running & (overrun_synced != overrun_seen);
  assign read_next = read_count + 4'd1;

  // read pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing_seen <= 1'b0;
      read_count <= '0;
      read_pointer <= '0;
      overrun_seen <= 1'b0;
    end else begin
      if (clearing_synced) begin
        clearing_seen <= 1'b1;
      end
      if (!running) begin
        read_count <= '0;
        read_pointer <= '0;
        overrun_seen <= 1'b0;
      end else begin
        overrun_seen <= overrun_synced;
        if (pop) begin
          read_count <= read_next;
          read_pointer <= read_next ^ (read_next >> 1);
        end
      end
    end
  end

  // word for the pool
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (pop) begin
      word_valid <= 1'b1;
    end else if (word_taken) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word <= words[read_count[2:0]];
    end
  end

  // overruns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_event <= 1'b0;
      overrun_count <= '0;
    end else begin
      overrun_event <= overrun_new;
      if (overrun_new && overrun_count != '1) begin
        overrun_count <= overrun_count + 16'd1;
      end
    end
  end

endmodule

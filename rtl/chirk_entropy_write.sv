module chirk_entropy_write (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             core_clear,
  input  logic             trng_valid,
  input  logic [31:0]      trng_data,
  input  logic [3:0]       read_pointer,
  output logic [3:0]       write_pointer,
  output logic [7:0][31:0] words,
  output logic             overrun_toggle,
  output logic             clearing
);

  logic [3:0] read_synced;
  logic [3:0] write_count;
  logic [3:0] write_next;
  logic       full;
  logic       take;
  logic       drop;

  // three stages, so that a core reset is always seen before the cleared read pointer
  chirk_sync #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0),
    .STAGES      (3)
  ) u_read_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (read_pointer),
    .sync_out (read_synced)
  );

  assign full = (write_pointer == {~read_synced[3:2], read_synced[1:0]});
  assign take = trng_valid & ~core_clear & ~full;
  assign drop = trng_valid & ~core_clear & full;
  assign write_next = write_count + 4'd1;

  // write pointer and overrun toggle
  // clearing ends one cycle after core_clear, so the cleared pointer and toggle have settled
  // in the core before it sees the end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_pointer <= '0;
      overrun_toggle <= 1'b0;
      clearing <= 1'b1;
    end else begin
      clearing <= core_clear;
      if (core_clear) begin
        write_count <= '0;
        write_pointer <= '0;
        overrun_toggle <= 1'b0;
      end else begin
        if (take) begin
          write_count <= write_next;
          write_pointer <= write_next ^ (write_next >> 1);
        end
        if (drop) begin
          overrun_toggle <= ~overrun_toggle;
        end
      end
    end
  end

  // words, without reset so that a reset never changes a word that the core may be sampling
  always_ff @(posedge clk) begin
    if (take) begin
      words[write_count[2:0]] <= trng_data;
    end
  end

endmodule

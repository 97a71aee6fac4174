module chirk_entropy_pool #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             word_valid,
  input  logic [31:0]      word,
  output logic             word_taken,
  output logic             pool_space,
  input  logic [LANES-1:0] lane_seeded,
  input  logic             reseed_enable,
  input  logic [15:0]      reseed_interval,
  output logic [LANES-1:0] reseed_valid,
  output logic [31:0]      reseed_data,
  output logic [8:0]       pool_level,
  output logic [15:0]      skipped_reseeds
);

  localparam logic [2:0] LAST_LANE = 3'(LANES - 1);

  logic             all_seeded;
  logic             pool_empty;
  logic             periodic;
  logic             tick;
  logic             read;
  logic             write;
  logic             skip;
  logic [7:0]       read_address;
  logic [7:0]       write_address;
  logic [2:0]       next_lane;
  logic [LANES-1:0] read_lanes;
  logic [15:0]      elapsed;
  logic [15:0]      elapsed_next;
  logic             due;
  logic [31:0]      pool_data;

  assign all_seeded = &lane_seeded;
  assign pool_empty = (pool_level == '0);
  assign pool_space = ~pool_level[8];
  assign periodic = all_seeded & reseed_enable;
  assign tick = periodic & due;

  // a read while seeding or on a reseed tick, otherwise the waiting write
  assign read = ~pool_empty & (~all_seeded | tick);
  assign write = word_valid & ~read;
  assign skip = tick & pool_empty;
  assign word_taken = write;

  chirk_sram_256x32 u_pool (
    .clk    (clk),
    .enable (read | write),
    .write  (write),
    .addr   (read ? read_address : write_address),
    .wdata  (word),
    .rdata  (pool_data)
  );

  // ring pointers and level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address <= '0;
      write_address <= '0;
      pool_level <= '0;
    end else begin
      if (read) begin
        read_address <= read_address + 8'd1;
        pool_level <= pool_level - 9'd1;
      end
      if (write) begin
        write_address <= write_address + 8'd1;
        pool_level <= pool_level + 9'd1;
      end
    end
  end

  // reseed interval
  // the comparison is made a cycle ahead and registered, to keep it off the path to the macro
  assign elapsed_next = (!periodic || tick) ? 16'd1 : elapsed + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 16'd1;
      due <= 1'b0;
      skipped_reseeds <= '0;
    end else begin
      elapsed <= elapsed_next;
      due <= (elapsed_next >= reseed_interval);
      if (skip && skipped_reseeds != '1) begin
        skipped_reseeds <= skipped_reseeds + 16'd1;
      end
    end
  end

  // lane turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_lane <= '0;
      read_lanes <= '0;
      reseed_valid <= '0;
    end else begin
      read_lanes <= read ? (LANES'(1) << next_lane) : '0;
      if (read) begin
        next_lane <= (next_lane == LAST_LANE) ? 3'd0 : next_lane + 3'd1;
      end
      reseed_valid <= read_lanes;
    end
  end

  // the macro output goes straight into this register, its clock-to-output leaves no time for logic
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reseed_data <= '0;
    end else begin
      reseed_data <= pool_data;
    end
  end

endmodule

module chirk_regs_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_address,
  input  logic [15:0] access_data,
  output logic [31:0] access_read_data,
  input  logic [7:0]  lanes,
  input  logic        seeded,
  input  logic        alarm,
  input  logic [8:0]  pool_level,
  input  logic [15:0] skipped_reseeds,
  input  logic [15:0] overrun_count,
  input  logic [31:0] slot_valid_bits,
  input  logic [31:0] slot_loading_bits,
  input  logic        fault_event,
  input  logic        nokey_event,
  input  logic        keyseq_event,
  input  logic        framing_event,
  input  logic        overrun_event,
  output logic        alarm_clear,
  output logic        cancel_valid,
  output logic [4:0]  cancel_slot,
  output logic        reseed_enable,
  output logic [15:0] reseed_interval
);

  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CTRL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_ALARM_CLEAR = 6'h03;
  localparam logic [5:0] ADDRESS_FAULT_COUNT = 6'h04;
  localparam logic [5:0] ADDRESS_POOL_LEVEL = 6'h05;
  localparam logic [5:0] ADDRESS_SKIPPED_RESEEDS = 6'h06;
  localparam logic [5:0] ADDRESS_RESEED_INTERVAL = 6'h07;
  localparam logic [5:0] ADDRESS_KEY_VALID = 6'h08;
  localparam logic [5:0] ADDRESS_KEY_LOADING = 6'h09;
  localparam logic [5:0] ADDRESS_KEY_CANCEL = 6'h0a;
  localparam logic [5:0] ADDRESS_OVERRUN_COUNT = 6'h0b;

  localparam logic [15:0] MIN_INTERVAL = 16'd16;

  logic        write;
  logic        write_ctrl;
  logic        write_status;
  logic        write_interval;
  logic [3:0]  status_clear;
  logic        nokey;
  logic        keyseq;
  logic        framing;
  logic        overrun;
  logic        pool_empty;
  logic [15:0] fault_count;
  logic [15:0] interval;
  logic [4:0]  interval_low;

  assign write = access_valid & access_write;
  assign write_ctrl = write & (access_address == ADDRESS_CTRL);
  assign write_status = write & (access_address == ADDRESS_STATUS);
  assign write_interval = write & (access_address == ADDRESS_RESEED_INTERVAL);
  assign status_clear = {access_data[6], access_data[4:2]} & {4{write_status}};
  assign pool_empty = (pool_level == '0);

  // control and interval
  // values below 16 have bits 15 to 5 clear, so the clamp only changes bits 4 to 0, which get
  // their own register beside the value that reads back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reseed_enable <= 1'b1;
      interval <= 16'd256;
      interval_low <= '0;
    end else begin
      if (write_ctrl) begin
        reseed_enable <= access_data[0];
      end
      if (write_interval) begin
        interval <= access_data;
        interval_low <= (access_data < MIN_INTERVAL) ? MIN_INTERVAL[4:0] : access_data[4:0];
      end
    end
  end

  assign reseed_interval = {interval[15:5], interval_low};

  // sticky status, an event beside a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nokey <= 1'b0;
      keyseq <= 1'b0;
      framing <= 1'b0;
      overrun <= 1'b0;
    end else begin
      nokey <= (nokey & ~status_clear[0]) | nokey_event;
      keyseq <= (keyseq & ~status_clear[1]) | keyseq_event;
      framing <= (framing & ~status_clear[2]) | framing_event;
      overrun <= (overrun & ~status_clear[3]) | overrun_event;
    end
  end

  // fault counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fault_count <= '0;
    end else if (fault_event && fault_count != '1) begin
      fault_count <= fault_count + 16'd1;
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_clear <= 1'b0;
      cancel_valid <= 1'b0;
      cancel_slot <= '0;
    end else begin
      alarm_clear <= write & (access_address == ADDRESS_ALARM_CLEAR) & access_data[0];
      cancel_valid <= write & (access_address == ADDRESS_KEY_CANCEL) & access_data[8];
      if (write && access_address == ADDRESS_KEY_CANCEL) begin
        cancel_slot <= access_data[4:0];
      end
    end
  end

  // read
  always_comb begin
    case (access_address)
      ADDRESS_ID: access_read_data = {16'hc4ae, 8'h01, lanes};
      ADDRESS_CTRL: access_read_data = {31'd0, reseed_enable};
      ADDRESS_STATUS: begin
        access_read_data = {25'd0, overrun, pool_empty, framing, keyseq, nokey, alarm, seeded};
      end
      ADDRESS_FAULT_COUNT: access_read_data = {16'd0, fault_count};
      ADDRESS_POOL_LEVEL: access_read_data = {23'd0, pool_level};
      ADDRESS_SKIPPED_RESEEDS: access_read_data = {16'd0, skipped_reseeds};
      ADDRESS_RESEED_INTERVAL: access_read_data = {16'd0, interval};
      ADDRESS_KEY_VALID: access_read_data = slot_valid_bits;
      ADDRESS_KEY_LOADING: access_read_data = slot_loading_bits;
      ADDRESS_OVERRUN_COUNT: access_read_data = {16'd0, overrun_count};
      default: access_read_data = '0;
    endcase
  end

endmodule

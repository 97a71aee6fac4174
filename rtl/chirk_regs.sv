module chirk_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_we,
  // no register takes more than 16 bits, and address bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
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

  // each domain's reset is also synchronized into the other domain as a clear
  /* verilator lint_off SYNCASYNCNET */
  logic        cfg_local_rst_n;
  logic        core_local_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic        core_clear;
  logic        cfg_clear;
  logic        request_toggle;
  logic        request_write;
  logic [5:0]  request_address;
  logic [15:0] request_data;
  logic        ack_toggle;
  logic [31:0] read_data;
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_address;
  logic [15:0] access_data;
  logic [31:0] access_read_data;

  // resets
  chirk_reset_clear u_cfg_reset (
    .clk           (cfg_clk),
    .rst_n         (cfg_rst_n),
    .foreign_rst_n (core_local_rst_n),
    .test_mode     (test_mode),
    .local_rst_n   (cfg_local_rst_n),
    .foreign_clear (core_clear)
  );

  chirk_reset_clear u_core_reset (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .foreign_rst_n (cfg_local_rst_n),
    .test_mode     (test_mode),
    .local_rst_n   (core_local_rst_n),
    .foreign_clear (cfg_clear)
  );

  // cfg_clk half
  chirk_regs_cfg u_cfg (
    .clk             (cfg_clk),
    .rst_n           (cfg_local_rst_n),
    .core_clear      (core_clear),
    .cfg_req         (cfg_req),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr[7:2]),
    .cfg_wdata       (cfg_wdata[15:0]),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .ack_toggle      (ack_toggle),
    .read_data       (read_data)
  );

  // core_clk half and register file
  chirk_regs_core u_core (
    .clk              (core_clk),
    .rst_n            (core_local_rst_n),
    .cfg_clear        (cfg_clear),
    .request_toggle   (request_toggle),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_data     (request_data),
    .ack_toggle       (ack_toggle),
    .read_data        (read_data),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .access_read_data (access_read_data)
  );

  chirk_regs_file u_file (
    .clk               (core_clk),
    .rst_n             (core_local_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_data       (access_data),
    .access_read_data  (access_read_data),
    .lanes             (lanes),
    .seeded            (seeded),
    .alarm             (alarm),
    .pool_level        (pool_level),
    .skipped_reseeds   (skipped_reseeds),
    .overrun_count     (overrun_count),
    .slot_valid_bits   (slot_valid_bits),
    .slot_loading_bits (slot_loading_bits),
    .fault_event       (fault_event),
    .nokey_event       (nokey_event),
    .keyseq_event      (keyseq_event),
    .framing_event     (framing_event),
    .overrun_event     (overrun_event),
    .alarm_clear       (alarm_clear),
    .cancel_valid      (cancel_valid),
    .cancel_slot       (cancel_slot),
    .reseed_enable     (reseed_enable),
    .reseed_interval   (reseed_interval)
  );

endmodule

`timescale 1ns/1ps

module chirk_netlist_tb;

  localparam int SCAN_CHAINS = 32;

  localparam real CORE_PERIOD = 6.45;
  localparam real CFG_PERIOD = 20.0;
  localparam real TRNG_PERIOD = 41.66;
  localparam real CORE_PHASE = 1.3;
  localparam real CFG_PHASE = 3.7;
  localparam real TRNG_PHASE = 9.1;
  localparam real CORE_DRIVE = 1.0;
  localparam real CFG_DRIVE = 2.0;
  localparam real TRNG_DRIVE = 3.0;

  // The slowest release, seen across into the trng_clk domain, takes under 190 ns. Ten trng_clk
  // cycles leave more than twice that.
  localparam real SETTLE = 10 * TRNG_PERIOD;
  localparam real CORE_RESET = 150.0;
  localparam real CFG_RESET = 80.0;
  localparam real TRNG_RESET = 150.0;
  localparam real WATCHDOG = 40000.0;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_FAULT_COUNT = 8'h10;
  localparam int ST_SEEDED = 0;
  localparam int ST_ALARM = 1;
  localparam int ST_POOL_EMPTY = 5;

  localparam int KEY_SLOT = 3;
  localparam int KEY_RECORD = 0;
  localparam int FIRST_BLOCK = 0;

  typedef logic [127:0] word_t;

  // ports
  logic core_clk;
  logic core_rst_n;
  logic cfg_clk;
  logic cfg_rst_n;
  logic trng_clk;
  logic trng_rst_n;
  logic din_valid;
  logic din_ready;
  logic [127:0] din_data;
  logic [1:0] din_beat;
  logic [4:0] din_tag;
  logic dout_valid;
  logic [127:0] dout_data;
  logic [1:0] dout_beat;
  logic dout_fault;
  logic key_valid;
  logic key_ready;
  logic [127:0] key_data;
  logic [4:0] key_slot;
  logic [3:0] key_round;
  logic [1:0] key_beat;
  logic trng_valid;
  logic [31:0] trng_data;
  logic cfg_req;
  logic cfg_we;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic alarm;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Every port of the netlist must have a signal of its name here, so a port added to the design
  // stops the compile until it is driven or placed in one of the output classes below.
  chirk_aes dut (.*);

  // output classes
  // control, core_clk: din_ready, key_ready, dout_valid, dout_beat, dout_fault, alarm
  // control, cfg_clk: cfg_ack, cfg_rdata (reset by cfg_rst_n, held after cfg_ack falls)
  // data: dout_data, known whenever dout_valid is high
  // test: scan_out, not checked in functional mode
  function automatic string unknown_core();
    string names;
    names = "";
    if ($isunknown(din_ready)) names = {names, " din_ready"};
    if ($isunknown(key_ready)) names = {names, " key_ready"};
    if ($isunknown(dout_valid)) names = {names, " dout_valid"};
    if ($isunknown(dout_beat)) names = {names, " dout_beat"};
    if ($isunknown(dout_fault)) names = {names, " dout_fault"};
    if ($isunknown(alarm)) names = {names, " alarm"};
    if (dout_valid === 1'b1 && $isunknown(dout_data)) names = {names, " dout_data"};
    return names;
  endfunction

  function automatic string unknown_cfg();
    string names;
    names = "";
    if ($isunknown(cfg_ack)) names = {names, " cfg_ack"};
    if ($isunknown(cfg_rdata)) names = {names, " cfg_rdata"};
    return names;
  endfunction

  // vectors
  word_t kat_keys [176];
  word_t kat_blocks [256];
  word_t kat_expect [64];
  logic [7:0] kat_keyidx [64];
  string cases_dir;

  // results
  int errors;
  int checks;
  int blocks_checked;
  int out_beats_seen;
  int data_x_idle;
  bit watch;
  int lanes;
  int latency_spec;

  // samplers
  int unsigned cycle;
  event core_tick;
  event cfg_tick;
  bit trng_on;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $error("NETLIST FAIL: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void pass(string message);
    checks++;
    $display("CHECK %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // share decoding
  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1B : 8'h00);
  endfunction

  function automatic word_t mul_word(input word_t w, input bit by_three);
    word_t r;
    for (int i = 0; i < 16; i++) r[8*i +: 8] = xtime(w[8*i +: 8]) ^ (by_three ? w[8*i +: 8] : 8'h00);
    return r;
  endfunction

  // clocks
  initial begin : core_clock
    core_clk = 1'b0;
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_PERIOD / 2);
      core_clk = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin : cfg_clock
    cfg_clk = 1'b0;
    #(CFG_PHASE);
    forever begin
      cfg_clk = 1'b1;
      #(CFG_PERIOD / 2);
      cfg_clk = 1'b0;
      #(CFG_PERIOD / 2);
    end
  end

  initial begin : trng_clock
    trng_clk = 1'b0;
    #(TRNG_PHASE);
    forever begin
      trng_clk = 1'b1;
      #(TRNG_PERIOD / 2);
      trng_clk = 1'b0;
      #(TRNG_PERIOD / 2);
    end
  end

  // samplers, 0.1 ns before each rising edge
  initial begin : core_sampler
    string names;
    cycle = 0;
    forever begin
      @(posedge core_clk);
      cycle++;
      #(CORE_PERIOD - 0.1);
      if (dout_valid === 1'b1) out_beats_seen++;
      if (dout_valid === 1'b0 && $isunknown(dout_data)) data_x_idle++;
      if (watch) begin
        names = unknown_core();
        if (names != "") fail({"unknown control output:", names});
      end
      -> core_tick;
    end
  end

  initial begin : cfg_sampler
    string names;
    forever begin
      @(posedge cfg_clk);
      #(CFG_PERIOD - 0.1);
      if (watch) begin
        names = unknown_cfg();
        if (names != "") fail({"unknown control output:", names});
      end
      -> cfg_tick;
    end
  end

  // entropy source, one word in every trng_clk cycle while on
  initial begin : trng_driver
    trng_valid = 1'b0;
    trng_data = '0;
    forever begin
      @(posedge trng_clk);
      #(TRNG_DRIVE);
      trng_valid = trng_on;
      trng_data = trng_on ? $urandom : 32'h0;
    end
  end

  initial begin : watchdog
    #(WATCHDOG);
    fail($sformatf("watchdog: the run did not end within %0.0f ns", WATCHDOG));
    $display("NETLIST FAIL");
    $finish;
  end

  // Reset edges are kept 0.3 ns clear of every rising clock edge, where the testbench would race
  // the design.
  function automatic bit near(input real t, input real phase, input real period);
    real offset;
    offset = t - phase - period * $floor((t - phase) / period);
    return offset < 0.3 || offset > period - 0.3;
  endfunction

  task automatic clear_of_edges();
    while (near($realtime, CORE_PHASE, CORE_PERIOD) || near($realtime, CFG_PHASE, CFG_PERIOD) || near($realtime, TRNG_PHASE, TRNG_PERIOD))
      #(0.1);
  endtask

  task automatic check_known(input string when);
    string names;
    names = {unknown_core(), unknown_cfg()};
    if (names != "") begin
      fail($sformatf("%s: unknown control output:%s", when, names));
    end else begin
      pass($sformatf("%s: din_ready %b key_ready %b dout_valid %b dout_beat %b dout_fault %b alarm %b cfg_ack %b cfg_rdata %h",
                     when, din_ready, key_ready, dout_valid, dout_beat, dout_fault, alarm, cfg_ack, cfg_rdata));
    end
  endtask

  // port values once a reset has settled
  task automatic check_core_reset_values(input string when);
    if ({din_ready, key_ready, dout_valid, alarm} !== 4'b0100)
      fail($sformatf("%s: din_ready %b key_ready %b dout_valid %b alarm %b, expected 0 1 0 0", when, din_ready, key_ready, dout_valid, alarm));
  endtask

  task automatic check_cfg_reset_values(input string when);
    if (cfg_ack !== 1'b0) fail($sformatf("%s: cfg_ack %b, expected 0", when, cfg_ack));
  endtask

  task automatic to_core_drive();
    @(posedge core_clk);
    #(CORE_DRIVE);
  endtask

  task automatic to_cfg_drive();
    @(posedge cfg_clk);
    #(CFG_DRIVE);
  endtask

  // register port
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int n;
    rdata = 'x;
    to_cfg_drive();
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    n = 0;
    do begin
      @(cfg_tick);
      n++;
    end while (cfg_ack !== 1'b1 && n < 100);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for an access to 0x%02h", addr));
      cfg_req = 1'b0;
      return;
    end
    rdata = cfg_rdata;
    to_cfg_drive();
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    n = 0;
    do begin
      @(cfg_tick);
      n++;
    end while (cfg_ack !== 1'b0 && n < 100);
    if (cfg_ack !== 1'b0) fail("cfg_ack stayed high after cfg_req fell");
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    reg_access(1'b0, addr, 32'h0, value);
  endtask

  // key and data ports
  task automatic load_key(input int slot, input int record);
    int n;
    to_core_drive();
    for (int i = 0; i < 44; i++) begin
      key_valid = 1'b1;
      key_data = kat_keys[44*record + i];
      key_slot = 5'(slot);
      key_round = 4'(i / 4);
      key_beat = 2'(i % 4);
      n = 0;
      do begin
        @(core_tick);
        n++;
      end while (key_ready !== 1'b1 && n < 1000);
      if (key_ready !== 1'b1) begin
        fail($sformatf("key beat %0d of slot %0d not taken", i, slot));
        break;
      end
      to_core_drive();
    end
    key_valid = 1'b0;
    key_data = '0;
    key_slot = '0;
    key_round = '0;
    key_beat = '0;
  endtask

  task automatic send_block(input int tag, input int record, output int unsigned last_cycle);
    int n;
    last_cycle = 0;
    to_core_drive();
    for (int k = 0; k < 4; k++) begin
      din_valid = 1'b1;
      din_data = kat_blocks[4*record + k];
      din_beat = 2'(k);
      din_tag = 5'(tag);
      n = 0;
      do begin
        @(core_tick);
        n++;
      end while (din_ready !== 1'b1 && n < 1000);
      if (din_ready !== 1'b1) begin
        fail($sformatf("beat %0d of block record %0d not taken", k, record));
        break;
      end
      last_cycle = cycle;
      to_core_drive();
    end
    din_valid = 1'b0;
    din_data = '0;
    din_beat = '0;
    din_tag = '0;
  endtask

  task automatic wait_seeded(input int limit);
    int n;
    n = 0;
    do begin
      @(core_tick);
      n++;
    end while (din_ready !== 1'b1 && n < limit);
    if (din_ready !== 1'b1) fail($sformatf("din_ready still low %0d cycles after entropy began", limit));
  endtask

  // one output block against its known answer
  task automatic receive_block(input int record, input int unsigned last_cycle);
    word_t beats [4];
    word_t plain_a;
    word_t plain_b;
    int n;
    int unsigned start;
    n = 0;
    do begin
      @(core_tick);
      n++;
    end while (dout_valid !== 1'b1 && n < latency_spec + 100);
    if (dout_valid !== 1'b1) begin
      fail($sformatf("no output for block record %0d within %0d cycles", record, latency_spec + 100));
      return;
    end
    start = cycle;
    for (int k = 0; k < 4; k++) begin
      if (k > 0) @(core_tick);
      if (dout_valid !== 1'b1 || dout_beat !== 2'(k)) fail($sformatf("output beat %0d: dout_valid %b dout_beat %b", k, dout_valid, dout_beat));
      if (dout_fault !== 1'b0) fail($sformatf("output beat %0d: dout_fault %b", k, dout_fault));
      beats[k] = dout_data;
    end
    plain_a = beats[0] ^ mul_word(beats[1], 1'b0);
    plain_b = beats[2] ^ mul_word(beats[3], 1'b1);
    if (plain_a !== kat_expect[record] || plain_b !== kat_expect[record])
      fail($sformatf("block record %0d: set A gives %h, set B %h, expected %h", record, plain_a, plain_b, kat_expect[record]));
    else if (start - last_cycle != latency_spec)
      fail($sformatf("block record %0d: latency %0d cycles, expected %0d", record, start - last_cycle, latency_spec));
    else begin
      blocks_checked++;
      pass($sformatf("block record %0d: ciphertext %h on both sets, dout_fault 0, latency %0d", record, plain_a, start - last_cycle));
    end
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    if (id[31:8] !== 24'hC4AE01 || (id[7:0] !== 8'd4 && id[7:0] !== 8'd8)) begin
      fail($sformatf("ID reads %h", id));
    end else begin
      lanes = int'(id[7:0]);
      latency_spec = 3 + 10 * (8 * (16 / lanes) + 4);
      pass($sformatf("ID %h, %0d lanes", id, lanes));
    end
  endtask

  // another block record for the same key
  function automatic int block_for_key(input int record, input int other_than);
    for (int n = 0; n < 64; n++)
      if (int'(kat_keyidx[n]) == record && n != other_than) return n;
    return -1;
  endfunction

  initial begin : main
    int unsigned last_cycle;
    int second_block;
    logic [31:0] value;
    string names;

    errors = 0;
    checks = 0;
    blocks_checked = 0;
    out_beats_seen = 0;
    data_x_idle = 0;
    watch = 1'b0;
    trng_on = 1'b0;
    lanes = 8;
    latency_spec = 203;

    // known inputs, functional mode, no reset yet
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trng_rst_n = 1'b1;
    din_valid = 1'b0;
    din_data = '0;
    din_beat = '0;
    din_tag = '0;
    key_valid = 1'b0;
    key_data = '0;
    key_slot = '0;
    key_round = '0;
    key_beat = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    $readmemh({cases_dir, "/kat_keys.hex"}, kat_keys);
    $readmemh({cases_dir, "/kat_blocks.hex"}, kat_blocks);
    $readmemh({cases_dir, "/kat_expect.hex"}, kat_expect);
    $readmemh({cases_dir, "/kat_keyidx.hex"}, kat_keyidx);
    if ($isunknown(kat_expect[FIRST_BLOCK]) || int'(kat_keyidx[FIRST_BLOCK]) != KEY_RECORD)
      fail($sformatf("vectors in %s: block record %0d missing or not for key record %0d", cases_dir, FIRST_BLOCK, KEY_RECORD));
    second_block = block_for_key(KEY_RECORD, FIRST_BLOCK);
    if (second_block < 0) fail($sformatf("vectors in %s: no second block record for key record %0d", cases_dir, KEY_RECORD));

    // The outputs must be unknown before the first reset. Where the simulator starts registers at
    // 0 or at random, the checks below would pass without any reset, so the run stops here.
    #(100.0);
    names = {unknown_core(), unknown_cfg()};
    if (names == "") begin
      fail("every control output is known before any reset, so registers did not start from X");
      $display("NETLIST FAIL");
      $finish;
    end
    pass({"unknown before the first reset:", names});

    // 1: all three resets together
    clear_of_edges();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trng_rst_n = 1'b0;
    #(200.0);
    check_known("during all resets");
    clear_of_edges();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    trng_rst_n = 1'b1;
    #(SETTLE);
    check_known("after all resets");
    check_core_reset_values("after all resets");
    check_cfg_reset_values("after all resets");
    watch = 1'b1;

    // short run: seed, load one key, one block
    read_id();
    trng_on = 1'b1;
    load_key(KEY_SLOT, KEY_RECORD);
    wait_seeded(3000);
    send_block(KEY_SLOT, FIRST_BLOCK, last_cycle);
    receive_block(FIRST_BLOCK, last_cycle);
    reg_read(ADDR_STATUS, value);
    if (value[ST_SEEDED] !== 1'b1 || value[ST_ALARM] !== 1'b0) fail($sformatf("STATUS %h after the block, expected SEEDED and no ALARM", value));
    reg_read(ADDR_FAULT_COUNT, value);
    if (value[15:0] !== 16'h0) fail($sformatf("FAULT_COUNT %h after a good block", value));

    // 2: core_rst_n alone, with a block in flight and a register read held over the reset
    send_block(KEY_SLOT, second_block, last_cycle);
    repeat (60) @(core_tick);
    clear_of_edges();
    core_rst_n = 1'b0;
    fork
      begin
        reg_read(ADDR_STATUS, value);
        if ((value & ~(32'h1 << ST_POOL_EMPTY)) !== 32'h0) fail($sformatf("STATUS %h read over core_rst_n, expected the reset value", value));
      end
      begin
        #(CORE_RESET);
        check_known("during core_rst_n");
        clear_of_edges();
        core_rst_n = 1'b1;
        #(SETTLE);
        check_known("after core_rst_n alone");
        check_core_reset_values("after core_rst_n alone");
      end
    join

    // 3: cfg_rst_n alone, with a request abandoned before its acknowledge
    to_cfg_drive();
    cfg_addr = ADDR_ID;
    cfg_req = 1'b1;
    @(cfg_tick);
    clear_of_edges();
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_addr = '0;
    #(CFG_RESET);
    check_known("during cfg_rst_n");
    clear_of_edges();
    cfg_rst_n = 1'b1;
    #(SETTLE);
    check_known("after cfg_rst_n alone");
    check_cfg_reset_values("after cfg_rst_n alone");
    read_id();

    // 4: trng_rst_n alone, while entropy crosses for the new seeding
    clear_of_edges();
    trng_rst_n = 1'b0;
    #(TRNG_RESET);
    check_known("during trng_rst_n");
    clear_of_edges();
    trng_rst_n = 1'b1;
    #(SETTLE);
    check_known("after trng_rst_n alone");

    // the design still works after the three resets
    load_key(KEY_SLOT, KEY_RECORD);
    wait_seeded(3000);
    send_block(KEY_SLOT, second_block, last_cycle);
    receive_block(second_block, last_cycle);
    repeat (8) @(core_tick);
    check_known("end of run");

    // only the two checked blocks may leave: the block in flight at core_rst_n is dropped
    if (out_beats_seen != 8) fail($sformatf("%0d output beats, expected 8 from the two checked blocks", out_beats_seen));
    if (blocks_checked != 2) fail($sformatf("%0d of 2 blocks checked", blocks_checked));

    $display("NOTE dout_data unknown in %0d samples with dout_valid low", data_x_idle);
    $display("NOTE scan_out bits unknown at the end: %0d of %0d", $countbits(scan_out, 1'bx, 1'bz), SCAN_CHAINS);
    $display("SUMMARY checks=%0d blocks=%0d errors=%0d", checks, blocks_checked, errors);
    if (errors == 0) begin
      $display("NETLIST PASS");
    end else begin
      $error("%0d checks failed", errors);
      $display("NETLIST FAIL");
    end
    $finish;
  end

endmodule

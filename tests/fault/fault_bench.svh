// Shared by chirk_fault_tb (RTL) and chirk_fault_netlist_tb (final netlist): parameters, ports,
// clocks, stimulus, the cycle of each injection point and the printed lines, so that
// scripts/fault_campaign.py judges both benches alike. Each bench includes it at the top of its
// module, then adds its device, its list of targets and its way of flipping one.

  localparam int LANES = 8;
  localparam int ROUND = 8 * ((16 + LANES - 1) / LANES) + 4;
  localparam int LATENCY = 3 + 10 * ROUND;
  localparam int LIMIT = 4000;
  localparam realtime CORE_PERIOD = 6.45ns;
  localparam realtime CFG_PERIOD = 20.0ns;
  localparam realtime TRNG_PERIOD = 41.66ns;
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_ALARM_CLEAR = 8'h0C;
  localparam logic [7:0] ADDR_ALARM_CAUSE = 8'h30;

  // blocks A and B carry the fault, C to F follow the alarm clear
  localparam int BLOCKS = 6;
  localparam int BLOCK_SOURCE [BLOCKS] = '{0, 1, 2, 7, 5, 3};
  localparam int BLOCK_SLOT [BLOCKS] = '{0, 3, 7, 9, 0, 3};
  localparam int KEYS = 4;
  localparam int KEY_SLOT [KEYS] = '{0, 3, 7, 9};

  typedef logic [127:0] word_t;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         trng_clk = 1'b0;
  logic         trng_rst_n = 1'b0;
  logic         din_valid = 1'b0;
  logic         din_ready;
  logic [127:0] din_data = '0;
  logic [1:0]   din_beat = '0;
  logic [4:0]   din_tag = '0;
  logic         dout_valid;
  logic [127:0] dout_data;
  logic [1:0]   dout_beat;
  logic         dout_fault;
  logic         key_valid = 1'b0;
  logic         key_ready;
  logic [127:0] key_data = '0;
  logic [4:0]   key_slot = '0;
  logic [3:0]   key_round = '0;
  logic [1:0]   key_beat = '0;
  logic         trng_valid = 1'b0;
  logic [31:0]  trng_data = '0;
  logic         cfg_req = 1'b0;
  logic         cfg_we = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         alarm;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [31:0]  scan_in = '0;
  logic [31:0]  scan_out;

  // run settings
  int    target = -1;
  int    flip_bit = 0;
  string point = "none";
  int    seed = 1;
  string cases = "tests/cases";
  bit    read_cause = 1'b0;
  bit    clear_cause = 1'b0;

  // clocks, at different phases
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3ns;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    #2.9ns;
    forever #(TRNG_PERIOD / 2) trng_clk = ~trng_clk;
  end

  // cycle n runs from the n-th rising edge of core_clk
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // vectors
  word_t      keys [176];
  word_t      blocks [256];
  logic [7:0] key_index [64];

  // progress
  int taken_first [BLOCKS] = '{default: -1};
  int taken_last [BLOCKS] = '{default: -1};
  bit loads_done = 1'b0;
  bit logic_alarm = 1'b0;

  // entropy, one word in every trng_clk cycle
  logic [31:0] entropy_state;

  always @(posedge trng_clk) begin
    if (trng_rst_n) begin
      #0.5ns;
      entropy_state = {entropy_state[30:0], entropy_state[31] ^ entropy_state[21] ^ entropy_state[1] ^ entropy_state[0]};
      trng_valid = 1'b1;
      trng_data = entropy_state ^ 32'h9e37_79b9;
    end
  end

  task automatic core_step();
    @(posedge core_clk);
    #0.5ns;
  endtask

  task automatic send_key(input int slot, input int record);
    for (int n = 0; n < 44; n++) begin
      key_valid = 1'b1;
      key_data = keys[44 * record + n];
      key_slot = 5'(slot);
      key_round = 4'(n / 4);
      key_beat = 2'(n % 4);
      forever begin
        @(negedge core_clk);
        if (key_ready) begin
          break;
        end
      end
      core_step();
    end
    key_valid = 1'b0;
  endtask

  task automatic send_block(input int index);
    for (int k = 0; k < 4; k++) begin
      din_valid = 1'b1;
      din_data = blocks[4 * BLOCK_SOURCE[index] + k];
      din_beat = 2'(k);
      din_tag = 5'(BLOCK_SLOT[index]);
      forever begin
        @(negedge core_clk);
        if (din_ready) begin
          break;
        end
      end
      if (k == 0) begin
        taken_first[index] = cycle;
      end
      if (k == 3) begin
        taken_last[index] = cycle;
        $display("TAKEN %0d %0d %0d", index, taken_first[index], cycle);
      end
      core_step();
    end
    din_valid = 1'b0;
  endtask

  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] data,
                            output logic [31:0] read_data);
    int n;
    @(posedge cfg_clk);
    #1ns;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = data;
    n = 0;
    while (!cfg_ack && n < 100) begin
      @(negedge cfg_clk);
      n++;
    end
    read_data = cfg_rdata;
    @(posedge cfg_clk);
    #1ns;
    cfg_req = 1'b0;
    while (cfg_ack && n < 200) begin
      @(negedge cfg_clk);
      n++;
    end
    if (n >= 100) begin
      $display("CFG_TIMEOUT %0d", cycle);
    end
  endtask

  task automatic cfg_write(input logic [7:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    cfg_access(1'b1, addr, data, ignored);
  endtask

  task automatic cfg_read(input logic [7:0] addr, output logic [31:0] data);
    cfg_access(1'b0, addr, '0, data);
  endtask

  // cycle of the fault, from beat 0 of block A for the input point and from its last beat otherwise
  function automatic int point_cycle();
    int round;
    int phase;
    if (point == "input") begin
      return taken_first[0] + 2;
    end
    if (point == "output") begin
      return taken_last[0] + LATENCY + 1;
    end
    if ($sscanf(point, "r%dp%d", round, phase) == 2) begin
      return taken_last[0] + 2 + (round - 1) * ROUND + phase;
    end
    $fatal(1, "unknown injection point %s", point);
    return 0;
  endfunction

  // From the start of the run to the moment of the flip: just after the edge that starts the
  // fault's cycle for a flip-flop, and just before the edge that ends it for a clock gate's latch.
  // target_gate comes with each bench's list of targets.
  task automatic wait_for_point();
    int at;
    wait (target >= 0);
    if (point == "input") begin
      wait (taken_first[0] >= 0);
    end else begin
      wait (taken_last[0] >= 0);
    end
    at = point_cycle();
    while (cycle < at - 1) begin
      @(negedge core_clk);
    end
    if (target_gate(target)) begin
      @(negedge core_clk);
      #(CORE_PERIOD / 2 - 0.2ns);
    end else begin
      @(posedge core_clk);
      #0.2ns;
    end
  endtask

  // output and alarm, seen in the middle of each cycle
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      if (dout_valid !== 1'b0) begin
        $display("BEAT %0d %0d %0d %032h", cycle, dout_beat, dout_fault, dout_data);
      end
      if (alarm !== logic_alarm) begin
        $display("ALARM %0d %0d", cycle, alarm);
        logic_alarm = alarm;
      end
    end
  end

  initial begin : watchdog
    wait (cycle >= LIMIT);
    $display("LIMIT %0d", cycle);
    $finish;
  end

  // settings and vectors, read at the start of the run
  task automatic read_settings();
    void'($value$plusargs("target=%d", target));
    void'($value$plusargs("bit=%d", flip_bit));
    void'($value$plusargs("point=%s", point));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases));
    read_cause = $test$plusargs("read_cause");
    clear_cause = $test$plusargs("clear_cause");
    $readmemh({cases, "/kat_keys.hex"}, keys);
    $readmemh({cases, "/kat_blocks.hex"}, blocks);
    $readmemh({cases, "/kat_keyidx.hex"}, key_index);
    entropy_state = 32'(seed) * 32'h0101_0101 + 32'h1357_9bdf;
  endtask

  // every block is encrypted with the key of its slot
  task automatic check_vectors();
    for (int b = 0; b < BLOCKS; b++) begin
      int record;
      record = -1;
      for (int k = 0; k < KEYS; k++) begin
        if (KEY_SLOT[k] == BLOCK_SLOT[b]) begin
          record = k;
        end
      end
      if (key_index[BLOCK_SOURCE[b]] != 8'(record)) begin
        $fatal(1, "block %0d is not encrypted with the key of slot %0d", BLOCK_SOURCE[b], BLOCK_SLOT[b]);
      end
    end
  endtask

  // resets, key loads, blocks A and B, the alarm clear, blocks C to F
  task automatic stimulus();
    int last;
    $display("RUN target=%0d bit=%0d point=%s round=%0d", target, flip_bit, point, ROUND);

    // resets
    #200ns;
    @(posedge core_clk);
    #0.5ns;
    cfg_rst_n = 1'b1;
    trng_rst_n = 1'b1;
    core_rst_n = 1'b1;

    // slots 0 and 3 first, slots 7 and 9 while blocks A and B run
    fork
      begin
        send_key(KEY_SLOT[0], 0);
        send_key(KEY_SLOT[1], 1);
        loads_done = 1'b1;
        wait (taken_first[0] >= 0);
        send_key(KEY_SLOT[2], 2);
        send_key(KEY_SLOT[3], 3);
      end
    join_none

    wait (loads_done);
    core_step();
    send_block(0);
    send_block(1);

    while (cycle < taken_last[1] + LATENCY + 12) begin
      core_step();
    end
    cfg_write(ADDR_ALARM_CLEAR, 32'h1);
    repeat (4) core_step();
    $display("CLEAR %0d alarm=%0d", cycle, alarm);

    for (int b = 2; b < BLOCKS; b++) begin
      send_block(b);
    end
    last = taken_last[BLOCKS - 1];
    while (cycle < last + LATENCY + 12) begin
      core_step();
    end

    // ID and ALARM_CAUSE as firmware reads them after an alarm. The campaign's own check clears
    // ALARM_CAUSE first, and must then judge the run a failure.
    if (read_cause) begin
      logic [31:0] value;
      if (clear_cause) begin
        cfg_write(ADDR_ALARM_CAUSE, 32'h3f);
      end
      cfg_read(ADDR_ID, value);
      $display("ID %0d %08h", cycle, value);
      cfg_read(ADDR_ALARM_CAUSE, value);
      $display("CAUSE %0d %08h", cycle, value);
    end
    $display("END %0d alarm=%0d", cycle, alarm);
    $finish;
  endtask

`timescale 1ns/1ps

module chirk_aes_tb;

  localparam int SCAN_CHAINS = 32;
  localparam int NK = 4;
  localparam int NB = 64;
  localparam logic [7:0] LA = 8'h02;
  localparam logic [7:0] LB = 8'h03;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h04;
  localparam logic [7:0] ADDR_STATUS = 8'h08;
  localparam logic [7:0] ADDR_ALARM_CLEAR = 8'h0C;
  localparam logic [7:0] ADDR_FAULT_COUNT = 8'h10;
  localparam logic [7:0] ADDR_POOL_LEVEL = 8'h14;
  localparam logic [7:0] ADDR_SKIPPED_RESEEDS = 8'h18;
  localparam logic [7:0] ADDR_RESEED_INTERVAL = 8'h1C;
  localparam logic [7:0] ADDR_KEY_VALID = 8'h20;
  localparam logic [7:0] ADDR_KEY_LOADING = 8'h24;
  localparam logic [7:0] ADDR_KEY_CANCEL = 8'h28;
  localparam logic [7:0] ADDR_OVERRUN_COUNT = 8'h2C;

  localparam int ST_SEEDED = 0;
  localparam int ST_ALARM = 1;
  localparam int ST_NOKEY = 2;
  localparam int ST_KEYSEQ = 3;
  localparam int ST_FRAMING = 4;
  localparam int ST_POOL_EMPTY = 5;
  localparam int ST_OVERRUN = 6;

  // expectation kinds and outcomes
  localparam int KIND_DATA = 0;
  localparam int KIND_NOKEY = 1;
  localparam int KIND_WAIT = 2;
  localparam int OUT_DATA = 0;
  localparam int OUT_FAULT = 1;
  localparam int OUT_NOKEY = 2;
  localparam int OUT_PENDING = 3;
  localparam int LOAD_PENDING = 0;
  localparam int LOAD_DONE = 1;
  localparam int LOAD_CANCELLED = 2;
  localparam int LOAD_RESET = 3;

  // a block whose beat 0 is taken this many cycles after a load starts may still see the old slot state
  localparam int SLOT_WINDOW = 2;

  typedef logic [127:0] word_t;
  typedef logic [1407:0] roundkeys_t;
  typedef logic [5631:0] keyshares_t;
  typedef logic [511:0] blockshares_t;

  typedef struct {
    int id;
    word_t data;
    logic [1:0] beat;
    logic [4:0] tag;
    int unsigned not_before;
  } din_item_t;

  typedef struct {
    int id;
    word_t data;
    logic [4:0] slot;
    logic [3:0] round;
    logic [1:0] beat;
    int unsigned not_before;
  } key_item_t;

  typedef struct {
    int tag;
    int source;
    int flip_beat;
    int flip_byte;
    int flip_bit;
    int first;
    int count;
    int unsigned not_before;
  } din_command_t;

  typedef struct {
    int slot;
    int source;
    int flip_round;
    int flip_beat;
    int flip_byte;
    int flip_bit;
    bit shuffled;
    int first;
    int count;
    int unsigned not_before;
  } key_command_t;

  typedef struct {
    bit write;
    logic [7:0] addr;
    logic [31:0] wdata;
    int hold;
  } cfg_request_t;

  typedef struct {
    bit whole;
    logic [7:0] addr;
    logic [31:0] mask;
    logic [31:0] value;
    string what;
  } check_request_t;

  typedef struct {
    int unsigned in_cycle;
    int unsigned beat0_cycle;
    int tag;
    word_t plain;
    bit input_bad;
    int alternatives;
    int kind0;
    roundkeys_t key0;
    bit bad0;
    int load0;
    int kind1;
    roundkeys_t key1;
    bit bad1;
    int load1;
  } expect_t;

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

  chirk_aes dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .trng_clk   (trng_clk),
    .trng_rst_n (trng_rst_n),
    .din_valid  (din_valid),
    .din_ready  (din_ready),
    .din_data   (din_data),
    .din_beat   (din_beat),
    .din_tag    (din_tag),
    .dout_valid (dout_valid),
    .dout_data  (dout_data),
    .dout_beat  (dout_beat),
    .dout_fault (dout_fault),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_data   (key_data),
    .key_slot   (key_slot),
    .key_round  (key_round),
    .key_beat   (key_beat),
    .trng_valid (trng_valid),
    .trng_data  (trng_data),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .alarm      (alarm),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  string cases_dir;
  int unsigned seed;
  real core_period_ns;
  longint core_period_ps;
  longint core_high_ps;
  longint core_phase_ps;
  longint cfg_period_ps;
  longint cfg_phase_ps;
  longint trng_period_ps;
  longint trng_phase_ps;
  real core_drive_ns;
  real core_sample_ns;
  real cfg_drive_ns;
  real cfg_sample_ns;
  real trng_drive_ns;
  real trng_sample_ns;
  longint align_tolerance_ps;
  bit config_done = 1'b0;
  real watchdog_ns;

  // design figures, from the ID register
  int lanes;
  int round_cycles;
  int latency_spec;
  int interval_spec;
  int seed_words;
  int key_wait_limit;

  // vectors
  word_t kat_keys [44*NK];
  word_t kat_blocks [4*NB];
  word_t kat_expect [NB];
  logic [7:0] kat_keyidx [NB];
  roundkeys_t kat_roundkeys [NK];
  logic [7:0] sbox [256];

  // results
  int errors;
  int blocks_checked;
  int faults_seen;
  int nokeys_seen;
  int latency_min;
  int latency_max;
  int unsigned out_beat0_cycles [$];

  // clocks and samplers
  int unsigned cycle;
  event core_sampled;
  event cfg_sampled;
  event trng_sampled;
  event din_pushed;
  event key_pushed;
  event cfg_pushed;
  event check_pushed;
  event cfg_answered;
  event check_answered;
  bit x_core_on;
  bit x_cfg_on;

  // sampled outputs
  bit s_din_ready;
  bit s_key_ready;
  bit s_alarm;
  bit s_cfg_ack;
  logic [31:0] s_cfg_rdata;

  // drivers
  din_command_t din_commands [$];
  key_command_t key_commands [$];
  din_item_t din_queue [$];
  key_item_t key_queue [$];
  cfg_request_t cfg_requests [$];
  logic [31:0] cfg_result_data [int];
  bit cfg_result_done [int];
  int cfg_issued;
  int cfg_served;
  check_request_t check_requests [$];
  int checks_issued;
  int checks_done;
  int din_presented;
  int key_presented;
  int item_count;
  bit trng_on;
  int trng_budget;
  int trng_gap;
  bit inputs_still;
  longint trng_stretch_ps;

  // entropy streams and shares of the mask checks
  localparam int MASK_WORDS = 90;
  localparam int MASK_BLOCKS = 40;
  localparam int MASK_SLOT = 13;
  logic [31:0] entropy_stream [2][MASK_WORDS];
  bit stream_on;
  int stream_select;
  int stream_next;
  int stream_flip_word;
  logic [31:0] stream_flip_mask;
  blockshares_t fixed_block;
  keyshares_t fixed_key;
  bit capture_on;
  blockshares_t captured [$];

  // reset bookkeeping
  int core_resets;
  int core_releases;
  int cfg_resets;
  int unsigned core_release_cycle;
  real core_assert_time;
  int words_since_release;
  int unsigned seed_word_cycle;
  int trng_words;
  bit seeded_seen;
  int unsigned seeded_cycle;

  // input port model
  int in_next;
  int in_tag;
  word_t in_beats [4];
  int unsigned in_cycles [4];
  expect_t in_expect;
  int unsigned last_takes [4];
  int blocks_in;
  int last_kind;
  int framing_drops;

  // slot model
  bit slot_valid [32];
  bit slot_loading [32];
  int slot_load [32];
  roundkeys_t slot_key [32];
  bit slot_bad [32];
  bit slot_changed [32];
  int unsigned slot_change_cycle [32];
  bit prev_valid [32];
  bit prev_loading [32];
  int prev_load [32];
  roundkeys_t prev_key [32];
  bit prev_bad [32];
  word_t bank [0:31][0:10][0:3];
  int unsigned load_start_cycle [32];
  int load_state [$];
  roundkeys_t load_key [$];
  bit load_bad [$];
  int cancel_slot;

  // key port timing
  int unsigned key_take_cycle;
  bit key_take_seen;
  bit key_take_idle;
  bit key_take_written;
  int unsigned key_take_back;
  int key_low_cycles;
  bit key_stuck_reported;

  // output port model
  expect_t expects [$];
  int out_state;
  word_t out_beats [4];
  bit out_fault;
  int unsigned out_start;

  // alarm model
  bit prev_alarm;
  bit alarm_allowed;
  int unsigned alarm_deadline;
  bit alarm_clear_pending;
  bit fault_since_clear;

  // register model
  bit m_ctrl;
  logic [15:0] m_interval;
  bit m_interval_known;
  bit m_nokey;
  bit m_keyseq;
  bit m_framing;
  int m_faults;
  int m_nokeys;
  int nokey_counts;

  // register port monitor
  bit cfg_prev_ack;
  bit cfg_prev_req;
  logic [31:0] cfg_prev_rdata;
  int unsigned host_req_cycle;
  int unsigned host_ack_cycle;
  real host_ack_time;

  // cfg_clk rising edges, counted from the start and at each release
  int unsigned cfg_cycle;
  int unsigned cfg_release_edge;
  int unsigned core_release_edge;

  // messages
  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("BENCH FAIL: %s: cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: cycle %0d: %s", test_name, cycle, message);
  endfunction

  // GF(2^8) and AES
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p;
    logic [7:0] x;
    p = 8'h00;
    x = a;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p = p ^ x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1B : 8'h00);
    end
    return p;
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1B : 8'h00);
  endfunction

  // multiply every byte by LA = 0x02 or by LB = 0x03
  function automatic word_t mul_word(input word_t w, input bit by_three);
    word_t r;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) r[8*i +: 8] = xtime(w[8*i +: 8]) ^ (by_three ? w[8*i +: 8] : 8'h00);
    return r;
  endfunction

  function automatic word_t unmask_a(input word_t share0, input word_t share1);
    return share0 ^ mul_word(share1, 1'b0);
  endfunction

  function automatic word_t unmask_b(input word_t share2, input word_t share3);
    return share2 ^ mul_word(share3, 1'b1);
  endfunction

  function automatic void build_sbox();
    logic [7:0] inverse;
    logic [7:0] power;
    logic [7:0] s;
    /*verilator unroll_disable*/
    for (int x = 0; x < 256; x++) begin
      inverse = 8'h01;
      power = 8'(x);
      /*verilator unroll_disable*/
      for (int i = 0; i < 8; i++) begin
        if (i != 0) inverse = gf_mul(inverse, power);
        power = gf_mul(power, power);
      end
      s = inverse;
      /*verilator unroll_disable*/
      for (int i = 1; i < 5; i++) s = s ^ ((inverse << i) | (inverse >> (8 - i)));
      sbox[x] = s ^ 8'h63;
    end
  endfunction

  function automatic word_t aes_encrypt(input word_t plain, input roundkeys_t rk);
    logic [7:0] s [16];
    logic [7:0] t [16];
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    word_t result;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) s[i] = plain[8*i +: 8] ^ rk[8*i +: 8];
    /*verilator unroll_disable*/
    for (int r = 1; r <= 10; r++) begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) t[i] = sbox[s[i]];
      /*verilator unroll_disable*/
      for (int c = 0; c < 4; c++)
        for (int w = 0; w < 4; w++) s[w + 4*c] = t[w + 4*((c + w) % 4)];
      if (r != 10) begin
        /*verilator unroll_disable*/
        for (int c = 0; c < 4; c++) begin
          a0 = s[4*c];
          a1 = s[4*c + 1];
          a2 = s[4*c + 2];
          a3 = s[4*c + 3];
          s[4*c] = xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3;
          s[4*c + 1] = a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3;
          s[4*c + 2] = a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3;
          s[4*c + 3] = xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3);
        end
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < 16; i++) s[i] = s[i] ^ rk[128*r + 8*i +: 8];
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) result[8*i +: 8] = s[i];
    return result;
  endfunction

  function automatic roundkeys_t expand_key(input word_t key);
    logic [7:0] w [176];
    logic [7:0] t [4];
    logic [7:0] rcon;
    logic [7:0] first;
    roundkeys_t rk;
    /*verilator unroll_disable*/
    for (int i = 0; i < 16; i++) w[i] = key[8*i +: 8];
    rcon = 8'h01;
    /*verilator unroll_disable*/
    for (int i = 4; i < 44; i++) begin
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) t[k] = w[4*(i - 1) + k];
      if (i % 4 == 0) begin
        first = t[0];
        t[0] = sbox[t[1]] ^ rcon;
        t[1] = sbox[t[2]];
        t[2] = sbox[t[3]];
        t[3] = sbox[first];
        rcon = gf_mul(rcon, 8'h02);
      end
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++) w[4*i + k] = w[4*(i - 4) + k] ^ t[k];
    end
    /*verilator unroll_disable*/
    for (int i = 0; i < 176; i++) rk[8*i +: 8] = w[i];
    return rk;
  endfunction

  // masking
  function automatic word_t random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic blockshares_t encode(input word_t value);
    word_t mask_a;
    word_t mask_b;
    mask_a = random_word();
    mask_b = random_word();
    return {mask_b, value ^ mul_word(mask_b, 1'b1), mask_a, value ^ mul_word(mask_a, 1'b0)};
  endfunction

  function automatic blockshares_t remask(input blockshares_t s);
    word_t mask_a;
    word_t mask_b;
    mask_a = random_word();
    mask_b = random_word();
    s[0 +: 128] = s[0 +: 128] ^ mul_word(mask_a, 1'b0);
    s[128 +: 128] = s[128 +: 128] ^ mask_a;
    s[256 +: 128] = s[256 +: 128] ^ mul_word(mask_b, 1'b1);
    s[384 +: 128] = s[384 +: 128] ^ mask_b;
    return s;
  endfunction

  function automatic blockshares_t block_file(input int n);
    return remask({kat_blocks[4*n + 3], kat_blocks[4*n + 2], kat_blocks[4*n + 1], kat_blocks[4*n]});
  endfunction

  function automatic blockshares_t block_random();
    return encode(random_word());
  endfunction

  function automatic blockshares_t flip_block(input blockshares_t s, input int beat, input int byte_index, input int bit_index);
    s[128*beat + 8*byte_index + bit_index] = ~s[128*beat + 8*byte_index + bit_index];
    return s;
  endfunction

  function automatic keyshares_t keyshares_file(input int n);
    keyshares_t k;
    blockshares_t round_shares;
    /*verilator unroll_disable*/
    for (int r = 0; r < 11; r++) begin
      round_shares = remask({kat_keys[44*n + 4*r + 3], kat_keys[44*n + 4*r + 2], kat_keys[44*n + 4*r + 1], kat_keys[44*n + 4*r]});
      k[512*r +: 512] = round_shares;
    end
    return k;
  endfunction

  function automatic keyshares_t keyshares_random();
    keyshares_t k;
    roundkeys_t rk;
    rk = expand_key(random_word());
    /*verilator unroll_disable*/
    for (int r = 0; r < 11; r++) k[512*r +: 512] = encode(rk[128*r +: 128]);
    return k;
  endfunction

  function automatic keyshares_t flip_key(input keyshares_t k, input int round, input int beat, input int byte_index, input int bit_index);
    k[512*round + 128*beat + 8*byte_index + bit_index] = ~k[512*round + 128*beat + 8*byte_index + bit_index];
    return k;
  endfunction

  // vectors
  task automatic load_vectors();
    word_t plain;
    word_t check;
    bit bad;
    /*verilator unroll_disable*/
    for (int i = 0; i < 44*NK; i++) kat_keys[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < 4*NB; i++) kat_blocks[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < NB; i++) kat_expect[i] = '0;
    /*verilator unroll_disable*/
    for (int i = 0; i < NB; i++) kat_keyidx[i] = 8'hFF;
    $readmemh({cases_dir, "/kat_keys.hex"}, kat_keys);
    $readmemh({cases_dir, "/kat_blocks.hex"}, kat_blocks);
    $readmemh({cases_dir, "/kat_expect.hex"}, kat_expect);
    $readmemh({cases_dir, "/kat_keyidx.hex"}, kat_keyidx);

    // the bench's own AES against FIPS-197 C.1
    check = aes_encrypt(128'hffeeddccbbaa99887766554433221100, expand_key(128'h0f0e0d0c0b0a09080706050403020100));
    if (check !== 128'h5ac5b47080b7cdd830047b6ad8e0c469) fail("the bench's AES model fails FIPS-197 C.1");

    /*verilator unroll_disable*/
    for (int i = 0; i < NK; i++) begin
      bad = 1'b0;
      /*verilator unroll_disable*/
      for (int r = 0; r < 11; r++) begin
        plain = unmask_a(kat_keys[44*i + 4*r], kat_keys[44*i + 4*r + 1]);
        if (plain !== unmask_b(kat_keys[44*i + 4*r + 2], kat_keys[44*i + 4*r + 3])) bad = 1'b1;
        kat_roundkeys[i][128*r +: 128] = plain;
      end
      if (bad) fail($sformatf("key record %0d is not a consistent codeword", i));
      if (expand_key(kat_roundkeys[i][127:0]) !== kat_roundkeys[i]) fail($sformatf("key record %0d is not an AES-128 key schedule", i));
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < NB; n++) begin
      plain = unmask_a(kat_blocks[4*n], kat_blocks[4*n + 1]);
      if (plain !== unmask_b(kat_blocks[4*n + 2], kat_blocks[4*n + 3])) fail($sformatf("block record %0d is not a consistent codeword", n));
      if (int'(kat_keyidx[n]) >= NK) fail($sformatf("block record %0d names key record %0d", n, kat_keyidx[n]));
      else if (aes_encrypt(plain, kat_roundkeys[int'(kat_keyidx[n])]) !== kat_expect[n]) fail($sformatf("block record %0d does not encrypt to its expected ciphertext", n));
    end
  endtask

  // clocks
  initial begin : core_clock
    core_clk = 1'b0;
    wait (config_done);
    #(core_phase_ps / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(core_high_ps / 1000.0);
      core_clk = 1'b0;
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin : cfg_clock
    cfg_clk = 1'b0;
    wait (config_done);
    #(cfg_phase_ps / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #((cfg_period_ps / 2) / 1000.0);
      cfg_clk = 1'b0;
      #((cfg_period_ps - cfg_period_ps / 2) / 1000.0);
    end
  end

  initial begin : trng_clock
    trng_clk = 1'b0;
    wait (config_done);
    #(trng_phase_ps / 1000.0);
    forever begin
      trng_clk = 1'b1;
      #((trng_period_ps / 2) / 1000.0);
      trng_clk = 1'b0;
      #((trng_period_ps - trng_period_ps / 2 + trng_stretch_ps) / 1000.0);
      trng_stretch_ps = 0;
    end
  end

  // samplers, just before each rising edge
  initial begin : core_sampler
    cycle = 0;
    wait (config_done);
    forever begin
      @(posedge core_clk);
      cycle = cycle + 1;
      #(core_sample_ns);
      core_sample();
      -> core_sampled;
    end
  end

  initial begin : cfg_sampler
    cfg_cycle = 0;
    wait (config_done);
    forever begin
      @(posedge cfg_clk);
      cfg_cycle = cfg_cycle + 1;
      #(cfg_sample_ns);
      cfg_sample();
      -> cfg_sampled;
    end
  end

  initial begin : trng_sampler
    wait (config_done);
    forever begin
      @(posedge trng_clk);
      #(trng_sample_ns);
      trng_sample();
      -> trng_sampled;
    end
  end

  // watchdog
  initial begin : watchdog
    real now;
    wait (config_done);
    forever begin
      #(1000.0);
      now = $realtime;
      if (now > watchdog_ns) begin
        fail($sformatf("watchdog: the run did not end within %0.0f ns", watchdog_ns));
        end_run();
      end
    end
  end

  // drivers
  initial begin : din_driver
    din_valid = 1'b0;
    din_data = '0;
    din_beat = 2'd0;
    din_tag = 5'd0;
    din_presented = -1;
    wait (config_done);
    forever begin
      @(posedge core_clk);
      #(core_drive_ns);
      if (din_queue.size() > 0 && cycle >= din_queue[0].not_before) begin
        din_valid = 1'b1;
        din_data = din_queue[0].data;
        din_beat = din_queue[0].beat;
        din_tag = din_queue[0].tag;
        din_presented = din_queue[0].id;
      end else begin
        din_valid = 1'b0;
        din_presented = -1;
        if (!inputs_still) begin
          din_data = random_word();
          din_beat = 2'($urandom);
          din_tag = 5'($urandom);
        end
      end
    end
  end

  initial begin : key_driver
    key_valid = 1'b0;
    key_data = '0;
    key_slot = 5'd0;
    key_round = 4'd0;
    key_beat = 2'd0;
    key_presented = -1;
    wait (config_done);
    forever begin
      @(posedge core_clk);
      #(core_drive_ns);
      if (key_queue.size() > 0 && cycle >= key_queue[0].not_before) begin
        key_valid = 1'b1;
        key_data = key_queue[0].data;
        key_slot = key_queue[0].slot;
        key_round = key_queue[0].round;
        key_beat = key_queue[0].beat;
        key_presented = key_queue[0].id;
      end else begin
        key_valid = 1'b0;
        key_presented = -1;
        if (!inputs_still) begin
          key_data = random_word();
          key_slot = 5'($urandom);
          key_round = 4'($urandom);
          key_beat = 2'($urandom);
        end
      end
    end
  end

  initial begin : trng_driver
    int gap_count;
    int gap;
    trng_valid = 1'b0;
    trng_data = '0;
    gap_count = 0;
    wait (config_done);
    forever begin
      @(posedge trng_clk);
      #(trng_drive_ns);
      gap_count++;
      gap = trng_gap > 0 ? trng_gap : (seeded_seen ? 4 : 1);
      if (trng_on && trng_budget != 0 && gap_count >= gap) begin
        trng_valid = 1'b1;
        trng_data = stream_on ? stream_word(stream_next) : $urandom;
        if (stream_on) stream_next++;
        gap_count = 0;
        if (trng_budget > 0) trng_budget--;
      end else begin
        trng_valid = 1'b0;
        trng_data = stream_on ? 32'h0 : $urandom;
      end
    end
  end

  function automatic logic [31:0] stream_word(input int n);
    logic [31:0] w;
    w = n < MASK_WORDS ? entropy_stream[stream_select][n] : 32'h0;
    if (n == stream_flip_word) w = w ^ stream_flip_mask;
    return w;
  endfunction

  // resets, as seen by the models
  always @(negedge core_rst_n) begin
    core_assert_time = $realtime;
    core_reset_asserted();
  end

  always @(posedge core_rst_n) begin
    core_releases++;
    core_release_cycle = cycle;
    core_release_edge = cfg_cycle;
  end

  always @(posedge cfg_rst_n) cfg_release_edge = cfg_cycle;

  always @(negedge cfg_rst_n) begin
    cfg_resets++;
    cfg_req = 1'b0;
  end

  function automatic void core_reset_asserted();
    core_resets++;
    expects.delete();
    in_next = 0;
    out_state = 0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 32; s++) begin
      if (slot_loading[s]) load_state[slot_load[s]] = LOAD_RESET;
      slot_valid[s] = 1'b0;
      slot_loading[s] = 1'b0;
      slot_changed[s] = 1'b0;
    end
    m_ctrl = 1'b1;
    m_interval = 16'd256;
    m_interval_known = 1'b1;
    m_nokey = 1'b0;
    m_keyseq = 1'b0;
    m_framing = 1'b0;
    m_faults = 0;
    m_nokeys = 0;
    alarm_allowed = 1'b0;
    alarm_deadline = 0;
    prev_alarm = 1'b0;
    seeded_seen = 1'b0;
    words_since_release = 0;
    seed_word_cycle = 0;
    key_take_seen = 1'b0;
    key_low_cycles = 0;
  endfunction

  // output changes only at the rising edge of their clock, or at a reset
  function automatic void check_alignment(string name, bit core_domain);
    longint t;
    longint offset;
    real now;
    now = $realtime;
    t = longint'(now * 1000.0);
    if (core_domain) begin
      if (!x_core_on || core_rst_n !== 1'b1) return;
      offset = (t - core_phase_ps) % core_period_ps;
    end else begin
      if (!x_cfg_on || cfg_rst_n !== 1'b1) return;
      offset = (t - cfg_phase_ps) % cfg_period_ps;
    end
    if (offset < 0) offset = -offset;
    if (offset > align_tolerance_ps) fail($sformatf("%s changed %0d ps after a clock edge, so it is not a flip-flop output", name, offset));
  endfunction

  always @(din_ready) check_alignment("din_ready", 1'b1);
  always @(key_ready) check_alignment("key_ready", 1'b1);
  always @(dout_valid) check_alignment("dout_valid", 1'b1);
  always @(dout_fault) check_alignment("dout_fault", 1'b1);
  always @(alarm) check_alignment("alarm", 1'b1);
  always @(cfg_ack) check_alignment("cfg_ack", 1'b0);

  // slot model
  function automatic void slot_view(input int s, input bit previous, output int kind, output roundkeys_t key, output bit bad, output int load);
    bit valid;
    bit loading;
    valid = previous ? prev_valid[s] : slot_valid[s];
    loading = previous ? prev_loading[s] : slot_loading[s];
    key = previous ? prev_key[s] : slot_key[s];
    bad = previous ? prev_bad[s] : slot_bad[s];
    load = previous ? prev_load[s] : slot_load[s];
    if (valid) kind = KIND_DATA;
    else if (loading) kind = KIND_WAIT;
    else kind = KIND_NOKEY;
  endfunction

  function automatic void slot_save(input int s);
    prev_valid[s] = slot_valid[s];
    prev_loading[s] = slot_loading[s];
    prev_load[s] = slot_load[s];
    prev_key[s] = slot_key[s];
    prev_bad[s] = slot_bad[s];
    slot_changed[s] = 1'b1;
    slot_change_cycle[s] = cycle;
  endfunction

  function automatic void bank_key(input int s, output roundkeys_t key, output bit bad);
    word_t a;
    bad = 1'b0;
    /*verilator unroll_disable*/
    for (int r = 0; r < 11; r++) begin
      a = unmask_a(bank[s][r][0], bank[s][r][1]);
      if (a !== unmask_b(bank[s][r][2], bank[s][r][3])) bad = 1'b1;
      key[128*r +: 128] = a;
    end
  endfunction

  function automatic void cancel_load(input int s);
    if (!slot_loading[s]) return;
    slot_save(s);
    load_state[slot_load[s]] = LOAD_CANCELLED;
    slot_loading[s] = 1'b0;
  endfunction

  function automatic int resolve(input int kind, input roundkeys_t key, input bit bad, input int load, input bit input_bad, input word_t plain, output word_t cipher);
    cipher = '0;
    if (kind == KIND_WAIT) begin
      if (load_state[load] == LOAD_PENDING) return OUT_PENDING;
      if (load_state[load] != LOAD_DONE) return OUT_NOKEY;
      key = load_key[load];
      bad = load_bad[load];
      kind = KIND_DATA;
    end
    if (kind == KIND_NOKEY) return OUT_NOKEY;
    if (bad || input_bad) return OUT_FAULT;
    cipher = aes_encrypt(plain, key);
    return OUT_DATA;
  endfunction

  function automatic bit design_idle();
    return expects.size() == 0 && in_next == 0 && out_state == 0;
  endfunction

  // input port model
  function automatic void din_take();
    int b;
    b = int'(din_beat);
    if (din_presented >= 0 && din_queue.size() > 0 && din_queue[0].id == din_presented) void'(din_queue.pop_front());
    if (b == 0) begin
      in_next = 1;
      in_tag = int'(din_tag);
      in_beats[0] = din_data;
      in_cycles[0] = cycle;
      in_expect.beat0_cycle = cycle;
      in_expect.tag = in_tag;
      slot_view(in_tag, 1'b0, in_expect.kind0, in_expect.key0, in_expect.bad0, in_expect.load0);
      in_expect.alternatives = 1;
      if (slot_changed[in_tag] && cycle > slot_change_cycle[in_tag] && cycle - slot_change_cycle[in_tag] <= SLOT_WINDOW) begin
        slot_view(in_tag, 1'b1, in_expect.kind1, in_expect.key1, in_expect.bad1, in_expect.load1);
        in_expect.alternatives = 2;
      end
    end else if (in_next != 0 && b == in_next) begin
      if (int'(din_tag) != in_tag) fail("bench: din_tag changed within a block");
      in_beats[b] = din_data;
      in_cycles[b] = cycle;
      if (b == 3) begin
        if (in_expect.alternatives == 1 && in_expect.kind0 == KIND_WAIT && load_state[in_expect.load0] == LOAD_PENDING && cancel_slot != in_tag)
          fail($sformatf("beat 3 of a block for slot %0d was taken while the slot is still loading", in_tag));
        in_expect.in_cycle = cycle;
        in_expect.plain = unmask_a(in_beats[0], in_beats[1]);
        in_expect.input_bad = in_expect.plain !== unmask_b(in_beats[2], in_beats[3]);
        expects.push_back(in_expect);
        /*verilator unroll_disable*/
        for (int k = 0; k < 4; k++) last_takes[k] = in_cycles[k];
        last_kind = in_expect.kind0;
        blocks_in++;
        in_next = 0;
      end else begin
        in_next = b + 1;
      end
    end else begin
      m_framing = 1'b1;
      framing_drops++;
    end
  endfunction

  // key port model
  function automatic void key_take();
    int s;
    int r;
    int k;
    roundkeys_t key;
    bit bad;
    s = int'(key_slot);
    r = int'(key_round);
    k = int'(key_beat);
    if (key_presented >= 0 && key_queue.size() > 0 && key_queue[0].id == key_presented) void'(key_queue.pop_front());
    key_take_seen = 1'b1;
    key_take_cycle = cycle;
    key_take_idle = design_idle();
    key_take_written = (r == 0 && k == 0) || slot_loading[s];
    key_take_back = (r == 0 && k == 0 && slot_valid[s]) ? 4 : 3;
    if (r > 10) begin
      fail("bench: a key beat with key_round above 10 was sent");
      return;
    end
    if (r == 0 && k == 0) begin
      if (!slot_loading[s]) begin
        slot_save(s);
        slot_loading[s] = 1'b1;
        slot_valid[s] = 1'b0;
        slot_load[s] = load_state.size();
        load_state.push_back(LOAD_PENDING);
        load_key.push_back('0);
        load_bad.push_back(1'b0);
        load_start_cycle[s] = cycle;
      end
      bank[s][0][0] = key_data;
    end else if (slot_loading[s]) begin
      bank[s][r][k] = key_data;
      if (r == 10 && k == 3) begin
        slot_save(s);
        bank_key(s, key, bad);
        slot_key[s] = key;
        slot_bad[s] = bad;
        slot_valid[s] = 1'b1;
        slot_loading[s] = 1'b0;
        load_state[slot_load[s]] = LOAD_DONE;
        load_key[slot_load[s]] = key;
        load_bad[slot_load[s]] = bad;
      end
    end else begin
      m_keyseq = 1'b1;
    end
  endfunction

  // output port model
  function automatic void check_block();
    expect_t e;
    int outcome [2];
    word_t cipher [2];
    word_t value_a;
    word_t value_b;
    bit zero;
    int latency;
    int pick;
    if (expects.size() == 0) begin
      fail("an output block came out with no block sent for it");
      return;
    end
    e = expects.pop_front();
    latency = int'(out_start - e.in_cycle);
    if (latency != latency_spec) fail($sformatf("latency of a block on slot %0d is %0d cycles, expected %0d", e.tag, latency, latency_spec));
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    out_beat0_cycles.push_back(out_start);
    outcome[0] = resolve(e.kind0, e.key0, e.bad0, e.load0, e.input_bad, e.plain, cipher[0]);
    outcome[1] = OUT_PENDING;
    cipher[1] = '0;
    if (e.alternatives == 2) outcome[1] = resolve(e.kind1, e.key1, e.bad1, e.load1, e.input_bad, e.plain, cipher[1]);
    zero = (out_beats[0] | out_beats[1] | out_beats[2] | out_beats[3]) == '0;
    value_a = unmask_a(out_beats[0], out_beats[1]);
    value_b = unmask_b(out_beats[2], out_beats[3]);
    pick = -1;
    if (out_fault) begin
      if (!zero) fail($sformatf("a faulted block on slot %0d is not all zero", e.tag));
      /*verilator unroll_disable*/
      for (int i = 1; i >= 0; i--) if (outcome[i] == OUT_FAULT || outcome[i] == OUT_NOKEY) pick = i;
    end else begin
      if (value_a !== value_b) fail($sformatf("output block on slot %0d is not a consistent codeword and has no dout_fault", e.tag));
      /*verilator unroll_disable*/
      for (int i = 1; i >= 0; i--) if (outcome[i] == OUT_DATA && value_a === cipher[i]) pick = i;
    end
    if (outcome[0] == OUT_PENDING && (e.alternatives == 1 || outcome[1] == OUT_PENDING)) begin
      fail($sformatf("a block on slot %0d came out before its slot's key load ended", e.tag));
      return;
    end
    if (pick < 0) begin
      fail($sformatf("block on slot %0d: got %s %h (set B %h), expected %s %h%s", e.tag,
                     out_fault ? "fault" : "data", value_a, value_b,
                     outcome[0] == OUT_DATA ? "data" : (outcome[0] == OUT_FAULT ? "fault" : (outcome[0] == OUT_NOKEY ? "no key" : "pending")),
                     cipher[0], e.input_bad ? " (inconsistent input)" : ""));
      return;
    end
    blocks_checked++;
    if (capture_on && outcome[pick] == OUT_DATA) captured.push_back({out_beats[3], out_beats[2], out_beats[1], out_beats[0]});
    if (outcome[pick] == OUT_FAULT) begin
      m_faults++;
      faults_seen++;
      fault_since_clear = 1'b1;
      if (!s_alarm && alarm_deadline == 0) alarm_deadline = cycle + 3;
    end else if (outcome[pick] == OUT_NOKEY) begin
      m_nokey = 1'b1;
      m_nokeys++;
      nokeys_seen++;
    end
  endfunction

  function automatic bit front_may_fault();
    word_t cipher;
    expect_t e;
    if (expects.size() == 0) return 1'b0;
    e = expects[0];
    if (resolve(e.kind0, e.key0, e.bad0, e.load0, e.input_bad, e.plain, cipher) == OUT_FAULT) return 1'b1;
    if (e.alternatives == 2 && resolve(e.kind1, e.key1, e.bad1, e.load1, e.input_bad, e.plain, cipher) == OUT_FAULT) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void dout_sample();
    if (dout_valid === 1'b1) begin
      if (out_state == 0) begin
        if (dout_beat !== 2'd0) begin
          fail($sformatf("output beat %0d came with no beat 0 before it", dout_beat));
          return;
        end
        out_beats[0] = dout_data;
        out_fault = dout_fault;
        out_start = cycle;
        out_state = 1;
        if (dout_fault === 1'b1 && front_may_fault()) alarm_allowed = 1'b1;
      end else begin
        if (int'(dout_beat) != out_state) begin
          fail($sformatf("output beat %0d came where beat %0d was due", dout_beat, out_state));
          out_state = 0;
          if (expects.size() > 0) void'(expects.pop_front());
          return;
        end
        if (dout_fault !== out_fault) fail("dout_fault differs between the beats of one block");
        out_beats[out_state] = dout_data;
        out_state++;
        if (out_state == 4) begin
          out_state = 0;
          check_block();
        end
      end
    end else if (out_state != 0) begin
      fail($sformatf("dout_valid fell after beat %0d of a block", out_state - 1));
      out_state = 0;
      if (expects.size() > 0) void'(expects.pop_front());
    end
  endfunction

  function automatic void alarm_sample();
    if (s_alarm && !prev_alarm) begin
      if (!alarm_allowed) fail("alarm rose with no faulted block");
      alarm_deadline = 0;
    end
    if (!s_alarm && prev_alarm) begin
      if (!alarm_clear_pending) fail("alarm fell with no ALARM_CLEAR");
      alarm_allowed = 1'b0;
    end
    if (alarm_deadline != 0 && cycle >= alarm_deadline) begin
      if (!s_alarm) fail("alarm did not rise after a faulted block");
      alarm_deadline = 0;
    end
    prev_alarm = s_alarm;
  endfunction

  function automatic void key_ready_sample();
    int unsigned since;
    since = cycle - core_release_cycle;
    if (core_releases > 0 && since <= 2 && s_key_ready) fail($sformatf("key_ready high in cycle %0d after core_rst_n was released", since));
    if (core_releases > 0 && since == 3 && !s_key_ready) fail("key_ready low in the third cycle after core_rst_n was released");
    if (key_take_seen && cycle == key_take_cycle + 1 && s_key_ready) fail("key_ready did not fall in the cycle after a key beat was taken");
    if (key_take_seen && key_take_written && cycle > key_take_cycle + 1 && cycle < key_take_cycle + key_take_back && s_key_ready)
      fail($sformatf("key_ready back in cycle %0d after a key beat that is written was taken, before cycle %0d",
                     cycle - key_take_cycle, key_take_back));
    if (key_take_seen && key_take_idle && cycle == key_take_cycle + key_take_back && !s_key_ready)
      fail($sformatf("key_ready not back in cycle %0d after a key beat taken while the design was idle", key_take_back));
    if (!s_key_ready && since > 3) begin
      key_low_cycles++;
      if (key_low_cycles > key_wait_limit && !key_stuck_reported) begin
        fail($sformatf("key_ready low for more than %0d cycles", key_wait_limit));
        key_stuck_reported = 1'b1;
      end
    end else begin
      key_low_cycles = 0;
    end
  endfunction

  function automatic void core_sample();
    s_din_ready = din_ready === 1'b1;
    s_key_ready = key_ready === 1'b1;
    s_alarm = alarm === 1'b1;
    if (x_core_on) begin
      if ($isunknown({din_ready, key_ready, dout_valid, dout_fault, alarm})) fail("X on din_ready, key_ready, dout_valid, dout_fault or alarm");
      if (dout_valid === 1'b1 && $isunknown({dout_beat, dout_data})) fail("X on dout_beat or dout_data in a valid beat");
    end
    if (core_rst_n !== 1'b1) begin
      if (x_core_on && {din_ready, key_ready, dout_valid, alarm} !== 4'b0000)
        fail($sformatf("din_ready %b, key_ready %b, dout_valid %b and alarm %b during core_rst_n", din_ready, key_ready, dout_valid, alarm));
      prev_alarm = 1'b0;
      return;
    end
    if (din_valid === 1'b1 && s_din_ready) din_take();
    if (key_valid === 1'b1 && s_key_ready) key_take();
    dout_sample();
    alarm_sample();
    key_ready_sample();
    if (s_din_ready && !seeded_seen) begin
      seeded_seen = 1'b1;
      seeded_cycle = cycle;
      if (words_since_release < seed_words) fail($sformatf("din_ready rose after only %0d entropy words, %0d are needed", words_since_release, seed_words));
      else if (cycle < seed_word_cycle + 32) fail($sformatf("din_ready rose %0d cycles after the last seeding word, before 32 cycles of warm-up", cycle - seed_word_cycle));
    end
  endfunction

  function automatic void cfg_sample();
    real now;
    now = $realtime;
    s_cfg_ack = cfg_ack === 1'b1;
    s_cfg_rdata = cfg_rdata;
    if (x_cfg_on) begin
      if ($isunknown(cfg_ack)) fail("X on cfg_ack");
      else if (cfg_ack === 1'b1 && $isunknown(cfg_rdata)) fail("X on cfg_rdata while cfg_ack is high");
    end
    if (cfg_rst_n !== 1'b1) begin
      if (x_cfg_on && cfg_ack !== 1'b0) fail("cfg_ack high during cfg_rst_n");
      cfg_prev_ack = 1'b0;
      cfg_prev_req = 1'b0;
      return;
    end
    if (x_cfg_on) begin
      if (s_cfg_ack && !cfg_prev_ack && core_rst_n !== 1'b1 && now - core_assert_time > 3.0 * cfg_period_ps / 1000.0)
        fail("cfg_ack rose while the core was in reset");
      if (s_cfg_ack && !cfg_prev_ack && !cfg_prev_req) fail("cfg_ack rose with no request");
      if (!s_cfg_ack && cfg_prev_ack && cfg_prev_req) fail("cfg_ack fell while cfg_req was still high");
      if (s_cfg_ack && cfg_prev_ack && cfg_rdata !== cfg_prev_rdata) fail("cfg_rdata changed while cfg_ack was high");
    end
    cfg_prev_ack = s_cfg_ack;
    cfg_prev_req = cfg_req === 1'b1;
    cfg_prev_rdata = cfg_rdata;
  endfunction

  function automatic void trng_sample();
    if (trng_valid === 1'b1 && trng_rst_n === 1'b1) begin
      trng_words++;
      if (core_rst_n === 1'b1) begin
        words_since_release++;
        if (words_since_release == seed_words) seed_word_cycle = cycle;
      end
    end
  endfunction

  // waiting
  task automatic wait_cycles(input int n);
    repeat (n) @(core_sampled);
  endtask

  task automatic wait_until_idle(input int limit, input string what);
    int n;
    n = 0;
    while (!(din_commands.size() == 0 && din_queue.size() == 0 && design_idle())) begin
      @(core_sampled);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: %0d blocks still due after %0d cycles", what, expects.size() + din_queue.size() / 4, limit));
        return;
      end
    end
  endtask

  task automatic wait_key_idle(input int limit);
    int n;
    n = 0;
    @(core_sampled);
    while (!(key_commands.size() == 0 && key_queue.size() == 0 && s_key_ready)) begin
      @(core_sampled);
      n++;
      if (n > limit) begin
        fail($sformatf("key port still busy after %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_seeded(input int limit);
    int n;
    n = 0;
    while (!seeded_seen) begin
      @(core_sampled);
      n++;
      if (n > limit) begin
        fail($sformatf("din_ready still low %0d cycles after entropy began", limit));
        return;
      end
    end
  endtask

  // stimulus, expanded into beats by the two expanders below
  task automatic push_block(input int tag, input int source, input int unsigned not_before);
    din_command_t c;
    c.tag = tag;
    c.source = source;
    c.flip_beat = -1;
    c.flip_byte = 0;
    c.flip_bit = 0;
    c.first = 0;
    c.count = 4;
    c.not_before = not_before;
    din_commands.push_back(c);
    -> din_pushed;
  endtask

  task automatic push_faulty_block(input int tag, input int beat, input int byte_index, input int bit_index);
    din_command_t c;
    c.tag = tag;
    c.source = -1;
    c.flip_beat = beat;
    c.flip_byte = byte_index;
    c.flip_bit = bit_index;
    c.first = 0;
    c.count = 4;
    c.not_before = 0;
    din_commands.push_back(c);
    -> din_pushed;
  endtask

  task automatic push_beat(input int beat, input int tag, input int unsigned not_before);
    din_command_t c;
    c.tag = tag;
    c.source = -1;
    c.flip_beat = -1;
    c.flip_byte = 0;
    c.flip_bit = 0;
    c.first = beat;
    c.count = 1;
    c.not_before = not_before;
    din_commands.push_back(c);
    -> din_pushed;
  endtask

  // source is a key record, -1 for a random key
  task automatic push_key_load(input int slot, input int source, input bit shuffled, input int count, input int unsigned not_before);
    key_command_t c;
    c.slot = slot;
    c.source = source;
    c.flip_round = -1;
    c.flip_beat = 0;
    c.flip_byte = 0;
    c.flip_bit = 0;
    c.shuffled = shuffled;
    c.first = 0;
    c.count = count;
    c.not_before = not_before;
    key_commands.push_back(c);
    -> key_pushed;
  endtask

  task automatic push_faulty_key(input int slot, input int source, input int round, input int beat, input int byte_index, input int bit_index);
    key_command_t c;
    c.slot = slot;
    c.source = source;
    c.flip_round = round;
    c.flip_beat = beat;
    c.flip_byte = byte_index;
    c.flip_bit = bit_index;
    c.shuffled = 1'b0;
    c.first = 0;
    c.count = 44;
    c.not_before = 0;
    key_commands.push_back(c);
    -> key_pushed;
  endtask

  task automatic push_key_beat(input int slot, input int round, input int beat, input int unsigned not_before);
    key_command_t c;
    c.slot = slot;
    c.source = -1;
    c.flip_round = -1;
    c.flip_beat = 0;
    c.flip_byte = 0;
    c.flip_bit = 0;
    c.shuffled = 1'b0;
    c.first = 4 * round + beat;
    c.count = 1;
    c.not_before = not_before;
    key_commands.push_back(c);
    -> key_pushed;
  endtask

  function automatic void expand_din(input din_command_t c);
    blockshares_t shares;
    din_item_t item;
    if (c.source == -2) shares = fixed_block;
    else shares = c.source < 0 ? block_random() : block_file(c.source);
    if (c.flip_beat >= 0) shares = flip_block(shares, c.flip_beat, c.flip_byte, c.flip_bit);
    /*verilator unroll_disable*/
    for (int k = c.first; k < c.first + c.count; k++) begin
      item.id = item_count++;
      item.data = shares[128*k +: 128];
      item.beat = 2'(k);
      item.tag = 5'(c.tag);
      item.not_before = c.not_before;
      din_queue.push_back(item);
    end
  endfunction

  // beats 1 to 42 of a shuffled load come in random order, round 10 beat 3 stays last
  function automatic void expand_key_command(input key_command_t c);
    keyshares_t shares;
    key_item_t item;
    int order [44];
    int j;
    int swap;
    if (c.source == -2) shares = fixed_key;
    else shares = c.source < 0 ? keyshares_random() : keyshares_file(c.source);
    if (c.flip_round >= 0) shares = flip_key(shares, c.flip_round, c.flip_beat, c.flip_byte, c.flip_bit);
    /*verilator unroll_disable*/
    for (int i = 0; i < 44; i++) order[i] = i;
    if (c.shuffled) begin
      /*verilator unroll_disable*/
      for (int i = 42; i > 1; i--) begin
        j = 1 + int'($urandom % unsigned'(i));
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
    end
    /*verilator unroll_disable*/
    for (int i = c.first; i < c.first + c.count; i++) begin
      item.id = item_count++;
      item.data = shares[128*order[i] +: 128];
      item.slot = 5'(c.slot);
      item.round = 4'(order[i] / 4);
      item.beat = 2'(order[i] % 4);
      item.not_before = i == c.first ? c.not_before : 0;
      key_queue.push_back(item);
    end
  endfunction

  initial begin : din_expander
    wait (config_done);
    forever begin
      while (din_commands.size() == 0) @(din_pushed);
      expand_din(din_commands[0]);
      void'(din_commands.pop_front());
    end
  end

  initial begin : key_expander
    wait (config_done);
    forever begin
      while (key_commands.size() == 0) @(key_pushed);
      expand_key_command(key_commands[0]);
      void'(key_commands.pop_front());
    end
  end

  // register port host
  task automatic cfg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int hold,
                            output logic [31:0] rdata, output bit done);
    cfg_request_t r;
    int ticket;
    r.write = write;
    r.addr = addr;
    r.wdata = wdata;
    r.hold = hold;
    ticket = cfg_issued++;
    cfg_requests.push_back(r);
    -> cfg_pushed;
    while (cfg_served <= ticket) @(cfg_answered);
    rdata = cfg_result_data[ticket];
    done = cfg_result_done[ticket];
    cfg_result_data.delete(ticket);
    cfg_result_done.delete(ticket);
  endtask

  initial begin : cfg_host
    cfg_request_t r;
    logic [31:0] rdata;
    bit done;
    cfg_issued = 0;
    cfg_served = 0;
    wait (config_done);
    forever begin
      while (cfg_requests.size() == 0) @(cfg_pushed);
      r = cfg_requests[0];
      host_access(r.write, r.addr, r.wdata, r.hold, rdata, done);
      if (r.write && done) model_write(r.addr, r.wdata);
      void'(cfg_requests.pop_front());
      cfg_result_data[cfg_served] = rdata;
      cfg_result_done[cfg_served] = done;
      cfg_served++;
      -> cfg_answered;
    end
  end

  task automatic host_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata, input int hold,
                             output logic [31:0] rdata, output bit done);
    int resets_before;
    int releases_before;
    int core_resets_before;
    bit during_reset;
    int waited;
    int unsigned take_edge;
    int unsigned ack_edge;
    done = 1'b0;
    rdata = '0;
    @(posedge cfg_clk);
    #(cfg_drive_ns);
    while (cfg_rst_n !== 1'b1) begin
      @(posedge cfg_clk);
      #(cfg_drive_ns);
    end
    resets_before = cfg_resets;
    releases_before = core_releases;
    core_resets_before = core_resets;
    during_reset = core_rst_n !== 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    host_req_cycle = cycle;
    take_edge = cfg_cycle + 1;
    waited = 0;
    forever begin
      @(cfg_sampled);
      if (cfg_resets != resets_before) return;
      if (s_cfg_ack) break;
      if (core_rst_n === 1'b1) waited++;
      if (waited > 60) begin
        fail($sformatf("no cfg_ack for a %0s of 0x%02x", write ? "write" : "read", addr));
        cfg_req = 1'b0;
        return;
      end
    end
    rdata = s_cfg_rdata;
    host_ack_cycle = cycle;
    host_ack_time = $realtime;

    // acknowledge latency in cfg_clk edges
    // a request raised in the first cycle after cfg_rst_n waits for the port to leave reset and to see
    // the core running, so its acknowledge is counted from the release
    ack_edge = cfg_cycle;
    if (!during_reset && core_resets == core_resets_before) begin
      if (take_edge == cfg_release_edge + 2) begin
        if (ack_edge - cfg_release_edge != 10 && ack_edge - cfg_release_edge != 11)
          fail($sformatf("cfg_ack for a request made in the first cfg_clk cycle after cfg_rst_n rose at edge %0d after the release, expected 10 or 11",
                         ack_edge - cfg_release_edge));
      end else if (take_edge >= cfg_release_edge + 5 && take_edge >= core_release_edge + 5) begin
        if (ack_edge - take_edge != 5 && ack_edge - take_edge != 6)
          fail($sformatf("cfg_ack rose %0d cfg_clk cycles after the edge that took cfg_req, expected 5 or 6", ack_edge - take_edge));
      end
    end
    if (during_reset && core_releases == releases_before) fail("a request made during core_rst_n was acknowledged before the core left reset");
    if (write && rdata !== 32'h0) fail($sformatf("a write to 0x%02x returned cfg_rdata 0x%08x", addr, rdata));
    repeat (hold) @(cfg_sampled);
    @(posedge cfg_clk);
    #(cfg_drive_ns);
    if (cfg_resets != resets_before) return;
    cfg_req = 1'b0;
    waited = 0;
    forever begin
      @(cfg_sampled);
      if (cfg_resets != resets_before) return;
      if (!s_cfg_ack) break;
      waited++;
      if (waited > 60) begin
        fail("cfg_ack stayed high after cfg_req fell");
        return;
      end
    end
    done = 1'b1;
    cfg_we = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
  endtask

  function automatic void model_write(input logic [7:0] addr, input logic [31:0] value);
    case (addr & 8'hFC)
      ADDR_CTRL: m_ctrl = value[0];
      ADDR_STATUS: begin
        if (value[ST_NOKEY]) m_nokey = 1'b0;
        if (value[ST_KEYSEQ]) m_keyseq = 1'b0;
        if (value[ST_FRAMING]) m_framing = 1'b0;
      end
      ADDR_RESEED_INTERVAL: begin
        m_interval = value[15:0];
        m_interval_known = 1'b1;
      end
      ADDR_KEY_CANCEL: if (value[8]) cancel_load(int'(value[4:0]));
      default: ;
    endcase
  endfunction

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] value);
    bit done;
    cfg_access(1'b0, addr, $urandom, 0, value, done);
    if (!done) fail($sformatf("read of 0x%02x did not complete", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit done;
    bit clearing;
    bit cancelling;
    clearing = (addr & 8'hFC) == ADDR_ALARM_CLEAR && value[0];
    cancelling = (addr & 8'hFC) == ADDR_KEY_CANCEL && value[8];
    if (clearing) begin
      alarm_clear_pending = 1'b1;
      fault_since_clear = 1'b0;
    end
    if (cancelling) cancel_slot = int'(value[4:0]);
    cfg_access(1'b1, addr, value, 0, rdata, done);
    if (!done) fail($sformatf("write of 0x%02x did not complete", addr));
    if (clearing) begin
      wait_cycles(3);
      if (!fault_since_clear && s_alarm) fail("alarm still high after ALARM_CLEAR");
      alarm_clear_pending = 1'b0;
    end
    cancel_slot = -1;
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    check_request_t c;
    int ticket;
    c.whole = 1'b0;
    c.addr = addr;
    c.mask = mask;
    c.value = value;
    c.what = what;
    ticket = checks_issued++;
    check_requests.push_back(c);
    -> check_pushed;
    while (checks_done <= ticket) @(check_answered);
  endtask

  task automatic check_registers(input string what);
    check_request_t c;
    int ticket;
    c.whole = 1'b1;
    c.addr = 8'h0;
    c.mask = '0;
    c.value = '0;
    c.what = what;
    ticket = checks_issued++;
    check_requests.push_back(c);
    -> check_pushed;
    while (checks_done <= ticket) @(check_answered);
  endtask

  task automatic compare_reg(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if ((got & mask) !== (value & mask)) fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x under mask 0x%08x", what, addr, got, value, mask));
  endtask

  initial begin : register_checker
    check_request_t c;
    checks_issued = 0;
    checks_done = 0;
    wait (config_done);
    forever begin
      while (check_requests.size() == 0) @(check_pushed);
      c = check_requests[0];
      if (c.whole) compare_model(c.what);
      else compare_reg(c.addr, c.mask, c.value, c.what);
      void'(check_requests.pop_front());
      checks_done++;
      -> check_answered;
    end
  end

  function automatic logic [31:0] model_status(input bit overrun);
    logic [31:0] v;
    v = '0;
    v[ST_SEEDED] = seeded_seen;
    v[ST_ALARM] = s_alarm;
    v[ST_NOKEY] = m_nokey;
    v[ST_KEYSEQ] = m_keyseq;
    v[ST_FRAMING] = m_framing;
    v[ST_OVERRUN] = overrun;
    return v;
  endfunction

  function automatic logic [31:0] model_bits(input bit loading);
    logic [31:0] v;
    /*verilator unroll_disable*/
    for (int s = 0; s < 32; s++) v[s] = loading ? slot_loading[s] : slot_valid[s];
    return v;
  endfunction

  // register state against the model, at a quiet point
  task automatic compare_model(input string what);
    logic [31:0] got;
    logic [31:0] status_mask;
    bit overrun_known;
    overrun_known = words_since_release <= seed_words + 256 + 8;
    status_mask = overrun_known ? 32'h0000_005F : 32'h0000_001F;
    reg_read(ADDR_ID, got);
    if (got[31:8] !== 24'hC4AE01 || int'(got[7:0]) != lanes) fail($sformatf("%s: ID reads 0x%08x", what, got));
    compare_reg(ADDR_CTRL, 32'h1, {31'h0, m_ctrl}, what);
    compare_reg(ADDR_STATUS, status_mask, model_status(1'b0), what);
    reg_read(ADDR_FAULT_COUNT, got);
    if (nokey_counts < 0 && m_nokeys > 0) begin
      if (int'(got[15:0]) == m_faults) nokey_counts = 0;
      else if (int'(got[15:0]) == m_faults + m_nokeys) begin
        nokey_counts = 1;
        note("FAULT_COUNT counts blocks with no key");
      end
    end
    if (int'(got[15:0]) != m_faults + (nokey_counts == 1 ? m_nokeys : 0))
      fail($sformatf("%s: FAULT_COUNT reads %0d, %0d faulted blocks and %0d blocks with no key were seen", what, got[15:0], m_faults, m_nokeys));
    if (m_interval_known) compare_reg(ADDR_RESEED_INTERVAL, 32'hFFFF, {16'h0, m_interval}, what);
    compare_reg(ADDR_KEY_VALID, 32'hFFFF_FFFF, model_bits(1'b0), what);
    compare_reg(ADDR_KEY_LOADING, 32'hFFFF_FFFF, model_bits(1'b1), what);
    if (overrun_known) compare_reg(ADDR_OVERRUN_COUNT, 32'hFFFF, 32'h0, what);
    compare_reg(8'h30, 32'hFFFF_FFFF, 32'h0, what);
  endtask

  // resets
  // a reset edge is kept out of the 0.3 ns around each sample point and rising edge, where the bench would race the design
  function automatic bit near_edge(input longint t, input longint period_ps, input longint phase_ps);
    longint offset;
    offset = (t - phase_ps) % period_ps;
    if (offset < 0) offset += period_ps;
    return offset < 100 || offset > period_ps - 200;
  endfunction

  function automatic bit near_any_edge(input longint t);
    return near_edge(t, core_period_ps, core_phase_ps) || near_edge(t, cfg_period_ps, cfg_phase_ps) || near_edge(t, trng_period_ps, trng_phase_ps);
  endfunction

  function automatic real release_delay(input real length_ns, input longint period_ps, input longint phase_ps);
    longint now_ps;
    longint release_ps;
    real now;
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    release_ps = now_ps + longint'(length_ns * 1000.0);
    while (near_edge(release_ps, period_ps, phase_ps)) release_ps += 100;
    return (release_ps - now_ps) / 1000.0;
  endfunction

  task automatic pulse_resets(input bit core, input bit cfg, input bit trng, input real core_ns, input real cfg_ns, input real trng_ns);
    real core_wait;
    real cfg_wait;
    real trng_wait;
    real now;
    now = $realtime;
    while (near_any_edge(longint'(now * 1000.0))) begin
      #(0.1);
      now = $realtime;
    end
    core_wait = release_delay(core_ns, core_period_ps, core_phase_ps);
    cfg_wait = release_delay(cfg_ns, cfg_period_ps, cfg_phase_ps);
    trng_wait = release_delay(trng_ns, trng_period_ps, trng_phase_ps);
    fork
      if (core) begin
        core_rst_n = 1'b0;
        #(core_wait);
        core_rst_n = 1'b1;
      end
      if (cfg) begin
        cfg_rst_n = 1'b0;
        #(cfg_wait);
        cfg_rst_n = 1'b1;
      end
      if (trng) begin
        trng_rst_n = 1'b0;
        #(trng_wait);
        trng_rst_n = 1'b1;
      end
    join
  endtask

  task automatic bring_up(input bit entropy);
    logic [31:0] id;
    x_core_on = 1'b0;
    x_cfg_on = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trng_rst_n = 1'b0;
    core_reset_asserted();
    #(150.0);
    @(posedge cfg_clk);
    #((cfg_period_ps / 2) / 1000.0);
    cfg_rst_n = 1'b1;
    @(posedge trng_clk);
    #((trng_period_ps / 2) / 1000.0);
    trng_rst_n = 1'b1;
    @(posedge core_clk);
    #((core_period_ps / 2) / 1000.0);
    core_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    x_cfg_on = 1'b1;
    wait_cycles(2);
    x_core_on = 1'b1;
    trng_on = entropy;
    reg_read(ADDR_ID, id);
    if (id[31:8] !== 24'hC4AE01) fail($sformatf("ID reads 0x%08x", id));
    if (id[7:0] != 8'd4 && id[7:0] != 8'd8) fail($sformatf("ID gives %0d lanes", id[7:0]));
    else set_lanes(int'(id[7:0]));
  endtask

  function automatic void set_lanes(input int n);
    lanes = n;
    round_cycles = 8 * (16 / n) + 4;
    latency_spec = 3 + 10 * round_cycles;
    interval_spec = 5 * round_cycles;
    seed_words = 9 * n;
    key_wait_limit = 20 * round_cycles + 10 + 3;
  endfunction

  task automatic end_run();
    $display("SUMMARY test=%s seed=%0d blocks=%0d faulted=%0d nokey=%0d cycles=%0d errors=%0d",
             test_name, seed, blocks_checked, faults_seen, nokeys_seen, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish(0);
  endtask

  task automatic finish_run();
    wait_until_idle(3000, "end of run");
    wait_key_idle(1000);
    if (latency_max > 0) $display("FIGURE latency_cycles %0d", latency_max);
    end_run();
  endtask

  // runs
  task automatic test_workload();
    int key_slot_of [NK];
    int count;
    int n;
    logic [31:0] v;
    real interval;
    key_slot_of = '{1, 8, 19, 30};
    count = 33;
    /*verilator unroll_disable*/
    for (int i = 0; i < NK; i++) push_key_load(key_slot_of[i], i, 1'b0, 44, 0);
    wait_seeded(3000);
    wait_key_idle(3000);
    /*verilator unroll_disable*/
    for (int j = 0; j < count; j++) push_block(key_slot_of[int'(kat_keyidx[j])], j, 0);
    n = 0;
    while (din_queue.size() > 0) begin
      reg_read(n % 2 == 0 ? ADDR_FAULT_COUNT : ADDR_STATUS, v);
      if (n % 2 == 0 && v[15:0] !== 16'h0) fail("FAULT_COUNT moved during good traffic");
      if (n % 2 == 1 && v[ST_ALARM] !== 1'b0) fail("STATUS ALARM set during good traffic");
      wait_cycles(50);
      n++;
    end
    wait_until_idle(count * (interval_spec + 20) + 1000, "workload");
    if (blocks_checked != count) fail($sformatf("%0d of %0d blocks checked", blocks_checked, count));
    if (out_beat0_cycles.size() > 1) begin
      interval = real'(out_beat0_cycles[out_beat0_cycles.size() - 1] - out_beat0_cycles[0]) / real'(out_beat0_cycles.size() - 1);
      if (interval > real'(interval_spec)) fail($sformatf("one block every %0.2f cycles with both slots busy, expected %0d", interval, interval_spec));
      if (interval == real'(int'(interval))) $display("FIGURE block_interval_cycles %0d", int'(interval));
      else $display("FIGURE block_interval_cycles %0.2f", interval);
    end
    check_registers("after the workload");
  endtask

  task automatic test_single();
    int slots [3];
    int keys [3];
    int picked;
    int unsigned start;
    slots = '{5, 31, 0};
    keys = '{0, 1, 3};
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) push_key_load(slots[i], keys[i], 1'b0, 44, 0);
    wait_seeded(3000);
    wait_key_idle(3000);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      picked = -1;
      /*verilator unroll_disable*/
      for (int n = NB - 1; n >= 0; n--) if (int'(kat_keyidx[n]) == keys[i]) picked = n;
      wait_until_idle(1000, "single");
      wait_cycles(8);
      start = cycle + 2;
      push_block(slots[i], picked, start);
      wait_until_idle(latency_spec + 100, "single block");
      /*verilator unroll_disable*/
      for (int k = 0; k < 3; k++)
        if (last_takes[k] != start + k) fail($sformatf("beat %0d of a single block taken in cycle %0d, offered in %0d with the buffer free", k, last_takes[k], start + k));
      if (last_takes[3] > start + 3 + round_cycles) fail($sformatf("beat 3 of a single block waited %0d cycles with both slots free", last_takes[3] - start - 3));
    end
    wait_cycles(8);
    push_block(5, -1, 0);
    wait_until_idle(latency_spec + 100, "single random block");
    check_registers("after single blocks");
  endtask

  task automatic test_nokey();
    int tags [8];
    logic [31:0] v;
    push_key_load(3, 1, 1'b0, 44, 0);
    wait_seeded(3000);
    wait_key_idle(3000);
    expect_reg(ADDR_STATUS, 32'h1F, 32'h1, "before a block with no key");
    push_block(9, -1, 0);
    wait_until_idle(latency_spec + 100, "block with no key");
    if (nokeys_seen != 1) fail("the block on an empty slot was not answered as a block with no key");
    expect_reg(ADDR_STATUS, 32'h1F, 32'h5, "after a block with no key");
    tags = '{3, 9, 3, 31, 0, 3, 9, 3};
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) push_block(tags[i], -1, 0);
    wait_until_idle(8 * (interval_spec + 20) + 500, "mixed stream");
    if (nokeys_seen != 5) fail($sformatf("%0d blocks with no key seen, 5 sent", nokeys_seen));
    check_registers("after blocks with no key");
    reg_write(ADDR_STATUS, 32'h0);
    expect_reg(ADDR_STATUS, 32'h1F, 32'h5, "after writing 0 to STATUS");
    reg_write(ADDR_STATUS, 32'h1 << ST_NOKEY);
    expect_reg(ADDR_STATUS, 32'h1F, 32'h1, "after clearing NOKEY");
    push_block(17, -1, 0);
    wait_until_idle(latency_spec + 100, "block with no key");
    reg_read(ADDR_STATUS, v);
    if (!v[ST_NOKEY]) fail("NOKEY not set again by a block with no key");
    check_registers("end of the no-key run");
  endtask

  task automatic test_fault();
    push_key_load(2, 0, 1'b0, 44, 0);
    push_faulty_key(6, 1, 5, 1, 9, 4);
    wait_seeded(3000);
    wait_key_idle(3000);

    // good, then an inconsistent input codeword
    push_block(2, -1, 0);
    wait_until_idle(latency_spec + 100, "good block");
    expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, 32'h0, "before faults");
    push_faulty_block(2, 2, 0, 7);
    wait_until_idle(latency_spec + 100, "faulted block");
    if (faults_seen != 1) fail("an inconsistent input codeword did not give a faulted block");
    expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, 32'h1, "after one faulted block");
    expect_reg(ADDR_STATUS, 32'h1F, 32'h3, "after one faulted block");
    wait_cycles(200);
    if (!s_alarm) fail("alarm not held");

    // inconsistent round key
    push_block(6, -1, 0);
    wait_until_idle(latency_spec + 100, "block under a faulty key");
    if (faults_seen != 2) fail("an inconsistent round key did not give a faulted block");

    // faults among good blocks, back to back
    push_block(2, -1, 0);
    push_faulty_block(2, 0, 15, 0);
    push_block(2, -1, 0);
    push_faulty_block(2, 1, 3, 5);
    push_block(2, -1, 0);
    push_faulty_block(2, 3, 8, 2);
    push_block(6, -1, 0);
    push_block(2, -1, 0);
    wait_until_idle(8 * (interval_spec + 20) + 500, "fault stream");
    if (faults_seen != 6) fail($sformatf("%0d faulted blocks seen, 6 expected", faults_seen));
    check_registers("after the fault stream");

    // clear
    reg_write(ADDR_ALARM_CLEAR, 32'h0000_0002);
    wait_cycles(5);
    if (!s_alarm) fail("alarm fell on an ALARM_CLEAR write with bit 0 clear");
    reg_write(ADDR_ALARM_CLEAR, 32'h1);
    check_registers("after ALARM_CLEAR");
    push_block(2, -1, 0);
    push_block(2, -1, 0);
    wait_until_idle(2 * (interval_spec + 20) + 500, "good blocks after the clear");

    // round keys 0 and 10
    push_faulty_key(6, 1, 0, 2, 0, 0);
    wait_key_idle(500);
    push_block(6, -1, 0);
    wait_until_idle(latency_spec + 100, "round key 0 fault");
    push_faulty_key(6, 1, 10, 3, 15, 7);
    wait_key_idle(500);
    push_block(6, -1, 0);
    wait_until_idle(latency_spec + 100, "round key 10 fault");
    if (faults_seen != 8) fail($sformatf("%0d faulted blocks seen, 8 expected", faults_seen));
    reg_write(ADDR_ALARM_CLEAR, 32'h1);
    push_key_load(6, 1, 1'b0, 44, 0);
    wait_key_idle(500);
    push_block(6, 1, 0);
    push_block(2, 0, 0);
    wait_until_idle(2 * (interval_spec + 20) + 500, "good blocks at the end");
    check_registers("end of the fault run");
  endtask

  task automatic test_keyload();
    int unsigned start;
    int base;
    int waits;
    logic [31:0] v;
    push_key_load(7, 2, 1'b0, 44, 0);
    wait_seeded(3000);
    wait_key_idle(3000);

    // a reload of a valid slot with nothing in flight is not delayed
    wait_cycles(20);
    push_key_load(7, 2, 1'b0, 44, 0);
    wait_key_idle(500);

    // the first beat of a load taken with each beat of a block
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      wait_until_idle(1000, "key offsets");
      start = cycle + 3;
      push_block(7, -1, start);
      push_key_load(7, -1, 1'b0, 44, start + k);
      wait_until_idle(latency_spec + 200, "block before a load");
      if (k < 3 && load_start_cycle[7] != last_takes[k]) note($sformatf("load began in cycle %0d, block beat %0d taken in %0d", load_start_cycle[7], k, last_takes[k]));
      if (last_kind != KIND_DATA) fail("bench: block before the load was not admitted");
      wait_key_idle(latency_spec + 300);
      push_block(7, -1, 0);
      wait_until_idle(latency_spec + 100, "block after a load");
    end

    // a load during a stream on its slot
    base = blocks_in;
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) push_block(7, -1, 0);
    waits = 0;
    while (!(blocks_in >= base + 3 && in_next == 3)) begin
      @(core_sampled);
      if (++waits > 8 * (interval_spec + 20)) begin
        fail("stream on slot 7 did not reach its fourth block");
        break;
      end
    end
    push_key_load(7, -1, 1'b1, 44, 0);
    waits = 0;
    while (blocks_in < base + 5) begin
      @(core_sampled);
      if (++waits > key_wait_limit + 1000) begin
        fail("stream on slot 7 stalled behind its key load");
        break;
      end
    end
    if (last_kind != KIND_WAIT) fail("bench: no block of the stream waited for the new key");
    wait_until_idle(6 * (interval_spec + 20) + key_wait_limit, "stream with a load");
    wait_key_idle(500);

    // a load of another slot during a stream, so that its writes meet scheduled reads of each bank
    base = blocks_in;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) push_block(7, -1, 0);
    waits = 0;
    while (blocks_in < base + 2) begin
      @(core_sampled);
      if (++waits > 4 * (interval_spec + 20)) begin
        fail("stream on slot 7 did not start");
        break;
      end
    end
    push_key_load(25, -1, 1'b1, 44, 0);
    wait_key_idle(8 * (interval_spec + 20));
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) push_block(25, -1, 0);
    wait_until_idle(12 * (interval_spec + 20) + 500, "stream with a load of another slot");
    wait_key_idle(500);

    // a stray beat to a valid slot changes nothing
    push_key_beat(7, 3, 2, 0);
    wait_key_idle(100);
    push_block(7, -1, 0);
    wait_until_idle(latency_spec + 100, "block after a stray key beat");
    expect_reg(ADDR_STATUS, 32'h1F, 32'h9, "after a stray key beat");
    reg_write(ADDR_STATUS, 32'h1 << ST_KEYSEQ);

    // an interrupted load restarted from round 0 beat 0, with a block waiting
    push_key_load(12, -1, 1'b0, 16, 0);
    wait_key_idle(200);
    expect_reg(ADDR_KEY_LOADING, 32'hFFFF_FFFF, 32'h1 << 12, "during a load");
    push_block(12, -1, 0);
    waits = 0;
    while (in_next != 3 && waits < 100) begin
      @(core_sampled);
      waits++;
    end
    wait_cycles(30);
    if (in_next != 3 || expects.size() != 0) fail("a block on a loading slot did not wait with beats 0 to 2 taken");
    push_key_load(12, -1, 1'b1, 44, 0);
    wait_until_idle(1000, "block waiting for a restarted load");
    wait_key_idle(200);
    if (last_kind != KIND_WAIT) fail("bench: block on slot 12 did not wait");

    // a cancelled load with a block waiting
    push_key_load(20, -1, 1'b0, 6, 0);
    wait_key_idle(200);
    push_block(20, -1, 0);
    wait_cycles(40);
    if (in_next != 3 || expects.size() != 0) fail("a block on a loading slot did not wait");
    reg_write(ADDR_KEY_CANCEL, 32'h0000_0100 | 20);
    wait_until_idle(latency_spec + 200, "block on a cancelled load");
    if (nokeys_seen != 1) fail("the block waiting on a cancelled load was not answered as a block with no key");
    push_key_beat(20, 1, 1, 0);
    wait_key_idle(100);
    check_registers("after a cancelled load");
    push_key_load(20, 3, 1'b1, 44, 0);
    wait_key_idle(300);
    push_block(20, -1, 0);
    wait_until_idle(latency_spec + 100, "block after a reload");

    // KEY_CANCEL without bit 8 leaves the load running
    push_key_load(21, -1, 1'b0, 10, 0);
    wait_key_idle(200);
    reg_write(ADDR_KEY_CANCEL, 32'h0000_0015);
    expect_reg(ADDR_KEY_LOADING, 32'hFFFF_FFFF, 32'h1 << 21, "after KEY_CANCEL with bit 8 clear");
    push_key_load(21, -1, 1'b0, 44, 0);
    wait_key_idle(300);
    push_block(21, -1, 0);
    push_block(7, -1, 0);
    push_block(12, -1, 0);
    push_block(20, -1, 0);
    wait_until_idle(4 * (interval_spec + 20) + 500, "blocks on every loaded slot");
    check_registers("end of the key load run");
  endtask

  task automatic timed_read(input logic [7:0] addr, output logic [31:0] value, output int unsigned first, output int unsigned last);
    reg_read(addr, value);
    first = host_req_cycle;
    last = host_ack_cycle;
  endtask

  // reseeds counted between two reads, with the uncertainty of when each read was made
  task automatic expect_count_rate(input logic [7:0] addr, input int interval, input int wait_for, input string what, output int delta);
    logic [31:0] v0;
    logic [31:0] v1;
    int unsigned f0;
    int unsigned l0;
    int unsigned f1;
    int unsigned l1;
    int low;
    int high;
    timed_read(addr, v0, f0, l0);
    wait_cycles(wait_for);
    timed_read(addr, v1, f1, l1);
    delta = int'(v1[15:0]) - int'(v0[15:0]);
    low = int'(f1 - l0) / interval - 1;
    high = int'(l1 - f0) / interval + 1;
    if (low < 0) low = 0;
    if (delta < low || delta > high) fail($sformatf("%s: %0d counted in about %0d cycles, expected %0d to %0d", what, delta, l1 - f0, low, high));
  endtask

  // reseeds on for about the given cycles, with the bounds on how many were made
  task automatic drain(input int interval, input int cycles, output int low, output int high);
    int unsigned start_first;
    int unsigned start_last;
    reg_write(ADDR_CTRL, 32'h1);
    start_first = host_req_cycle;
    start_last = host_ack_cycle;
    wait_cycles(cycles);
    reg_write(ADDR_CTRL, 32'h0);
    low = int'(host_req_cycle - start_last) / interval - 1;
    high = int'(host_ack_cycle - start_first) / interval + 1;
    if (low < 0) low = 0;
  endtask

  task automatic test_seeding();
    logic [31:0] v;
    int delta;
    int level;
    int skipped;
    int low;
    int high;

    // a block offered from the first cycle after reset
    push_block(4, 0, 0);
    bring_up(1'b0);
    push_key_load(4, 0, 1'b0, 44, 0);
    wait_key_idle(500);
    wait_cycles(300);
    if (blocks_in != 0 || in_next != 0) fail("a beat was taken before any entropy arrived");
    expect_reg(ADDR_STATUS, 32'h1F, 32'h0, "with no entropy");
    expect_reg(ADDR_POOL_LEVEL, 32'h1FF, 32'h0, "with no entropy");

    // one word short of seeding
    trng_gap = 1;
    trng_budget = seed_words - 1;
    trng_on = 1'b1;
    while (trng_budget != 0) @(core_sampled);
    wait_cycles(150);
    if (seeded_seen || in_next != 0) fail("din_ready rose one entropy word short of seeding");
    expect_reg(ADDR_STATUS, 32'h1, 32'h0, "one word short of seeding");
    expect_reg(ADDR_POOL_LEVEL, 32'h1FF, 32'h0, "one word short of seeding");
    trng_budget = 1;
    wait_seeded(200);
    if (seeded_cycle > seed_word_cycle + 32 + 24) fail($sformatf("din_ready rose %0d cycles after the last seeding word", seeded_cycle - seed_word_cycle));
    wait_until_idle(latency_spec + 100, "block held through seeding");
    if (blocks_checked != 1) fail("the held block was not answered");
    expect_reg(ADDR_STATUS, 32'h1, 32'h1, "after seeding");
    expect_reg(ADDR_POOL_LEVEL, 32'h1FF, 32'h0, "after seeding");

    // an empty pool skips reseeds, values below 16 act as 16
    expect_count_rate(ADDR_SKIPPED_RESEEDS, 256, 600, "skipped reseeds at interval 256", delta);
    reg_write(ADDR_RESEED_INTERVAL, 32'd5);
    expect_count_rate(ADDR_SKIPPED_RESEEDS, 16, 320, "skipped reseeds at interval 5", delta);
    reg_read(ADDR_STATUS, v);
    if (!v[ST_POOL_EMPTY]) fail("POOL_EMPTY clear while reseeds are skipped");
    reg_write(ADDR_CTRL, 32'h0);
    expect_count_rate(ADDR_SKIPPED_RESEEDS, 1000000, 200, "skipped reseeds with reseeding off", delta);
    if (delta != 0) fail("SKIPPED_RESEEDS counts with CTRL bit 0 clear");
    reg_write(ADDR_CTRL, 32'h1);
    reg_write(ADDR_RESEED_INTERVAL, 32'd40);
    expect_count_rate(ADDR_SKIPPED_RESEEDS, 40, 400, "skipped reseeds at interval 40", delta);

    // words into the pool
    reg_write(ADDR_CTRL, 32'h0);
    trng_budget = 20;
    while (trng_budget != 0) @(core_sampled);
    wait_cycles(40);
    expect_reg(ADDR_POOL_LEVEL, 32'h1FF, 32'd20, "after 20 words");
    reg_read(ADDR_STATUS, v);
    if (v[ST_POOL_EMPTY]) fail("POOL_EMPTY set with words in the pool");
    reg_write(ADDR_RESEED_INTERVAL, 32'd16);
    reg_read(ADDR_SKIPPED_RESEEDS, v);
    skipped = int'(v[15:0]);
    drain(16, 160, low, high);
    reg_read(ADDR_POOL_LEVEL, v);
    level = int'(v[8:0]);
    if (level < 20 - high || level > 20 - low) fail($sformatf("POOL_LEVEL %0d after %0d to %0d reseeds from 20 words", level, low, high));
    expect_reg(ADDR_SKIPPED_RESEEDS, 32'hFFFF, skipped, "reseeds with words in the pool");

    // fill the pool and the FIFO, then overrun
    trng_budget = 256 - level + 8 + 6;
    while (trng_budget != 0) @(core_sampled);
    wait_cycles(60);
    expect_reg(ADDR_POOL_LEVEL, 32'h1FF, 32'd256, "with the pool full");
    expect_reg(ADDR_OVERRUN_COUNT, 32'hFFFF, 32'd6, "after six words over a full pool and FIFO");
    reg_read(ADDR_STATUS, v);
    if (!v[ST_OVERRUN]) fail("OVERRUN not set by dropped entropy words");
    reg_write(ADDR_STATUS, 32'h1 << ST_OVERRUN);
    reg_read(ADDR_STATUS, v);
    if (v[ST_OVERRUN]) fail("OVERRUN not cleared by writing 1");
    trng_budget = 3;
    while (trng_budget != 0) @(core_sampled);
    wait_cycles(20);
    expect_reg(ADDR_OVERRUN_COUNT, 32'hFFFF, 32'd9, "after three more words");
    reg_read(ADDR_STATUS, v);
    if (!v[ST_OVERRUN]) fail("OVERRUN not set again");

    // the FIFO refills the pool as reseeds drain it
    drain(16, 320, low, high);
    reg_read(ADDR_POOL_LEVEL, v);
    level = int'(v[8:0]);
    if (level < 256 - high + (high < 8 ? high : 8) || level > 256 - low + (low < 8 ? low : 8))
      fail($sformatf("POOL_LEVEL %0d after %0d to %0d reseeds from a full pool and FIFO", level, low, high));
    trng_on = 1'b0;
    push_block(4, 0, 0);
    wait_until_idle(latency_spec + 100, "block after the entropy checks");
  endtask

  // OVERRUN_COUNT into bit 15, one entropy word dropped in every trng_clk cycle
  task automatic test_overrun();
    logic [31:0] v;
    int level;

    // seeded with periodic reseeds off, so that nothing reads the pool afterwards
    reg_write(ADDR_CTRL, 32'h0);
    trng_gap = 1;
    trng_on = 1'b1;
    wait_seeded(3000);
    trng_on = 1'b0;
    wait_cycles(60);
    reg_read(ADDR_POOL_LEVEL, v);
    level = int'(v[8:0]);

    // pool and FIFO filled, then 32767 words dropped
    // the idle data and key inputs are held still meanwhile, which saves about a fifth of the run time
    inputs_still = 1'b1;
    trng_budget = 256 - level + 8 + 32767;
    trng_on = 1'b1;
    while (trng_budget != 0) @(trng_sampled);
    wait_cycles(60);
    expect_reg(ADDR_POOL_LEVEL, 32'h1FF, 32'd256, "with the pool full");
    expect_reg(ADDR_OVERRUN_COUNT, 32'hFFFF, 32'h7FFF, "after 32767 words dropped");

    // five more
    trng_budget = 5;
    while (trng_budget != 0) @(trng_sampled);
    wait_cycles(60);
    expect_reg(ADDR_OVERRUN_COUNT, 32'hFFFF, 32'h8004, "after 32772 words dropped");
    reg_read(ADDR_STATUS, v);
    if (!v[ST_OVERRUN]) fail("OVERRUN not set by dropped entropy words");
    trng_on = 1'b0;
    inputs_still = 1'b0;
    check_registers("end of the overrun run");
  endtask

  task automatic test_regs();
    logic [31:0] v;
    logic [7:0] unmapped [12];
    unmapped = '{8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hA8, 8'hC0, 8'hF0, 8'hFC};

    // reset values
    expect_reg(ADDR_ID, 32'hFFFF_FFFF, {24'hC4AE01, 8'(lanes)}, "reset");
    expect_reg(ADDR_CTRL, 32'h1, 32'h1, "reset");
    expect_reg(ADDR_STATUS, 32'hFFFF_FFDF, 32'h0, "reset");
    expect_reg(ADDR_FAULT_COUNT, 32'hFFFF, 32'h0, "reset");
    expect_reg(ADDR_POOL_LEVEL, 32'h1FF, 32'h0, "reset");
    expect_reg(ADDR_SKIPPED_RESEEDS, 32'hFFFF, 32'h0, "reset");
    expect_reg(ADDR_RESEED_INTERVAL, 32'hFFFF, 32'd256, "reset");
    expect_reg(ADDR_KEY_VALID, 32'hFFFF_FFFF, 32'h0, "reset");
    expect_reg(ADDR_KEY_LOADING, 32'hFFFF_FFFF, 32'h0, "reset");
    expect_reg(ADDR_OVERRUN_COUNT, 32'hFFFF, 32'h0, "reset");

    // unmapped addresses read 0 and ignore writes
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped");
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) reg_write(unmapped[i], 32'hFFFF_FFFF);
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) expect_reg(unmapped[i], 32'hFFFF_FFFF, 32'h0, "unmapped after a write");

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_FAULT_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_POOL_LEVEL, 32'hFFFF_FFFF);
    reg_write(ADDR_SKIPPED_RESEEDS, 32'hFFFF_FFFF);
    reg_write(ADDR_KEY_VALID, 32'hFFFF_FFFF);
    reg_write(ADDR_KEY_LOADING, 32'hFFFF_FFFF);
    reg_write(ADDR_OVERRUN_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_ALARM_CLEAR, 32'hFFFF_FFFF);
    reg_write(ADDR_KEY_CANCEL, 32'hFFFF_FFFF);
    check_registers("after writes to read-only registers");

    // read-write registers, address bits 1 and 0 ignored
    reg_write(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h1, 32'h0, "CTRL written 0");
    reg_write(ADDR_CTRL | 8'h3, 32'hFFFF_FFFF);
    expect_reg(ADDR_CTRL | 8'h1, 32'h1, 32'h1, "CTRL written through 0x07");
    reg_write(ADDR_RESEED_INTERVAL, 32'h0000_1234);
    expect_reg(ADDR_RESEED_INTERVAL, 32'hFFFF, 32'h1234, "RESEED_INTERVAL");
    reg_write(ADDR_RESEED_INTERVAL | 8'h2, 32'hA5A5_FFFF);
    expect_reg(ADDR_RESEED_INTERVAL | 8'h1, 32'hFFFF, 32'hFFFF, "RESEED_INTERVAL through 0x1E");
    reg_write(ADDR_RESEED_INTERVAL, 32'd256);
    expect_reg(ADDR_ID | 8'h3, 32'hFFFF_FFFF, {24'hC4AE01, 8'(lanes)}, "ID through 0x03");

    // sticky bit, cleared by writing 1 to it only
    push_key_beat(4, 1, 0, 0);
    wait_key_idle(100);
    expect_reg(ADDR_STATUS, 32'h1F, 32'h1 << ST_KEYSEQ, "after a key beat with no load");
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, ~(32'h1 << ST_KEYSEQ));
    expect_reg(ADDR_STATUS, 32'h1F, 32'h1 << ST_KEYSEQ, "after writes that leave KEYSEQ");
    reg_write(ADDR_STATUS, 32'h1 << ST_KEYSEQ);
    expect_reg(ADDR_STATUS, 32'h1F, 32'h0, "after clearing KEYSEQ");

    // key slot bits
    push_key_beat(31, 0, 0, 0);
    wait_key_idle(100);
    expect_reg(ADDR_KEY_LOADING, 32'hFFFF_FFFF, 32'h8000_0000, "slot 31 loading");
    expect_reg(ADDR_KEY_VALID, 32'hFFFF_FFFF, 32'h0, "slot 31 loading");
    reg_write(ADDR_KEY_CANCEL, 32'h0000_011F);
    check_registers("after cancelling slot 31");
    push_key_load(31, 0, 1'b0, 44, 0);
    push_key_load(0, 1, 1'b0, 44, 0);
    wait_key_idle(500);
    expect_reg(ADDR_KEY_VALID, 32'hFFFF_FFFF, 32'h8000_0001, "slots 0 and 31 loaded");
    reg_write(ADDR_KEY_CANCEL, 32'h0000_0100);
    expect_reg(ADDR_KEY_VALID, 32'hFFFF_FFFF, 32'h8000_0001, "KEY_CANCEL on a slot that is not loading");

    // handshake with the request held long after the acknowledge
    begin
      bit done;
      cfg_access(1'b0, ADDR_CTRL, 32'h0, 6, v, done);
      if (!done || v[0] !== 1'b1) fail("read with a late request release");
      cfg_access(1'b1, ADDR_RESEED_INTERVAL, 32'd99, 4, v, done);
      expect_reg(ADDR_RESEED_INTERVAL, 32'hFFFF, 32'd99, "write with a late request release");
    end

    // status bits that need a seeded design
    trng_on = 1'b1;
    wait_seeded(3000);
    expect_reg(ADDR_STATUS, 32'h1F, 32'h1, "seeded");
    push_beat(1, 0, 0);
    wait_cycles(5);
    if (framing_drops != 1) fail("bench: stray beat not taken");
    expect_reg(ADDR_STATUS, 32'h1F, 32'h1 | (32'h1 << ST_FRAMING), "after a beat 1 with no beat 0");
    push_block(9, -1, 0);
    wait_until_idle(latency_spec + 100, "block with no key");
    check_registers("after FRAMING and NOKEY");
    reg_write(ADDR_STATUS, (32'h1 << ST_FRAMING) | (32'h1 << ST_NOKEY));
    expect_reg(ADDR_STATUS, 32'h1F, 32'h1, "after clearing FRAMING and NOKEY");
    push_block(0, 1, 0);
    push_block(31, 0, 0);
    wait_until_idle(2 * latency_spec, "blocks on slots 0 and 31");
    check_registers("end of the register run");
  endtask

  // a block whose result leaves during the given output beat while the next block is at the given input beat
  task automatic reset_in_beat(input int beat, input int slot, input int key);
    int unsigned due;
    int unsigned present;
    reg_write(ADDR_RESEED_INTERVAL, 32'h0777);
    push_key_load(slot, key, 1'b0, 44, 0);
    wait_seeded(3000);
    wait_key_idle(1000);
    wait_until_idle(1000, "before a reset in a beat");
    push_block(slot, -1, 0);
    while (expects.size() == 0) @(core_sampled);
    due = expects[0].in_cycle + latency_spec;
    present = due + beat;
    push_block(slot, -1, present - beat);
    while (cycle + 1 < present) @(core_sampled);
    @(posedge core_clk);
    #((core_period_ps / 2) / 1000.0);
    if (in_next != beat) note($sformatf("reset in input beat %0d found %0d beats taken", beat, in_next));
    if (out_state != beat) note($sformatf("reset in output beat %0d found %0d beats out", beat, out_state));
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 125.0, 0.0, 0.0);
      begin
        bit done;
        logic [31:0] v;
        #(40.0);
        cfg_access(1'b0, ADDR_RESEED_INTERVAL, 32'h0, 0, v, done);
        if (!done || v[15:0] !== 16'd256) fail("RESEED_INTERVAL read made during core_rst_n does not give its reset value");
      end
    join
  endtask

  // core_rst_n in each beat of an input block and of an output block
  task automatic test_reset_beats();
    /*verilator unroll_disable*/
    for (int beat = 0; beat < 4; beat++) begin
      reset_in_beat(beat, 5 + beat, beat);
      wait_seeded(3000);
      wait_until_idle(3000, "after a reset in a beat");
      push_key_load(5 + beat, beat, 1'b0, 44, 0);
      wait_key_idle(500);
      push_block(5 + beat, -1, 0);
      wait_until_idle(latency_spec + 100, "block after a reset in a beat");
    end
    check_registers("after resets in each beat");
  endtask

  task automatic test_resets();
    logic [31:0] v;
    bit done;
    real release_time;
    real write_ack_time;
    int level0;
    int level1;
    int words_before;
    int words_after;

    push_key_load(5, 0, 1'b0, 44, 0);
    push_key_load(20, 1, 1'b0, 44, 0);
    wait_seeded(3000);
    wait_key_idle(1000);
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_RESEED_INTERVAL, 32'h0123);
    push_key_beat(9, 2, 2, 0);

    // cfg_rst_n alone, with a write in flight and blocks flowing
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) push_block(i % 2 == 1 ? 5 : 20, -1, 0);
    wait_cycles(150);
    fork
      begin
        cfg_access(1'b1, ADDR_RESEED_INTERVAL, 32'h0456, 0, v, done);
      end
      begin
        wait (cfg_req === 1'b1);
        #(25.0);
        pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 60.0, 0.0);
      end
    join
    if (done) fail("bench: the write survived cfg_rst_n");
    cfg_access(1'b0, ADDR_RESEED_INTERVAL, 32'h0, 0, v, done);
    if (!done) fail("a read in the first cfg_clk cycle after cfg_rst_n was not served");
    else if (v[15:0] !== 16'h0123 && v[15:0] !== 16'h0456) fail($sformatf("RESEED_INTERVAL reads 0x%04x after a write abandoned by cfg_rst_n", v[15:0]));
    else m_interval = v[15:0];
    reg_write(ADDR_RESEED_INTERVAL, 32'h0789);
    wait_until_idle(6 * (interval_spec + 20) + 500, "traffic through cfg_rst_n");
    check_registers("after cfg_rst_n alone");

    // trng_rst_n alone, with entropy flowing
    trng_on = 1'b0;
    wait_cycles(40);
    reg_read(ADDR_POOL_LEVEL, v);
    level0 = int'(v[8:0]);
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) push_block(i % 2 == 1 ? 5 : 20, -1, 0);
    trng_gap = 1;
    trng_on = 1'b1;
    words_before = trng_words;
    wait_cycles(60);
    @(posedge trng_clk);
    #(10.0);
    pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 125.0);
    words_after = trng_words;
    wait_cycles(60);
    trng_on = 1'b0;
    wait_cycles(40);
    reg_read(ADDR_POOL_LEVEL, v);
    level1 = int'(v[8:0]);
    if (level1 > level0 + trng_words - words_before) fail($sformatf("POOL_LEVEL %0d after trng_rst_n, more than the %0d words offered outside it", level1, trng_words - words_before));
    if (level1 < level0 + (trng_words - words_after) - 3) fail($sformatf("POOL_LEVEL %0d after trng_rst_n, from %0d with %0d words offered after it", level1, level0, trng_words - words_after));
    trng_gap = 0;
    trng_on = 1'b1;
    wait_until_idle(4 * (interval_spec + 20) + 500, "traffic through trng_rst_n");
    check_registers("after trng_rst_n alone");

    // core_rst_n alone in mid-traffic, with a faulted block, a key load and a write in flight
    reg_write(ADDR_CTRL, 32'h1);
    push_faulty_block(5, 1, 4, 4);
    wait_until_idle(latency_spec + 100, "faulted block before a core reset");
    if (!s_alarm) fail("alarm not raised before the core reset");
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) push_block(i % 2 == 1 ? 5 : 20, -1, 0);
    wait_cycles(150);
    push_key_load(5, 2, 1'b0, 44, 0);
    host_ack_time = 0.0;
    fork
      begin
        cfg_access(1'b1, ADDR_RESEED_INTERVAL, 32'h0321, 0, v, done);
        if (!done) fail("a write in flight at core_rst_n was not acknowledged");
      end
      begin
        wait (cfg_req === 1'b1);
        #(12.0);
        pulse_resets(1'b1, 1'b0, 1'b0, 125.0, 0.0, 0.0);
        release_time = $realtime;
      end
    join
    write_ack_time = host_ack_time;
    reg_read(ADDR_RESEED_INTERVAL, v);
    if (write_ack_time > release_time && v[15:0] !== 16'h0321)
      fail($sformatf("a write acknowledged after core_rst_n was not performed, RESEED_INTERVAL reads 0x%04x", v[15:0]));
    else if (v[15:0] !== 16'h0321 && v[15:0] !== 16'd256)
      fail($sformatf("RESEED_INTERVAL reads 0x%04x after a write in flight at core_rst_n", v[15:0]));
    m_interval = v[15:0];
    if (s_alarm) fail("alarm survived core_rst_n");
    wait_seeded(3000);
    wait_key_idle(1000);
    wait_until_idle(3000, "stale beats after core_rst_n");
    check_registers("after core_rst_n alone");
    reg_write(ADDR_STATUS, 32'h5C);
    push_block(20, -1, 0);
    wait_until_idle(latency_spec + 100, "block on a slot cleared by core_rst_n");
    push_key_load(20, 1, 1'b0, 44, 0);
    wait_key_idle(500);
    push_block(20, 1, 0);
    wait_until_idle(latency_spec + 100, "block after reloading");

    // all three together, at their minimum lengths
    push_key_load(3, 3, 1'b0, 44, 0);
    wait_key_idle(500);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) push_block(3, -1, 0);
    wait_cycles(250);
    push_key_load(3, 2, 1'b0, 44, 0);
    reg_write(ADDR_RESEED_INTERVAL, 32'h0555);
    fork
      pulse_resets(1'b1, 1'b1, 1'b1, 125.0, 60.0, 125.0);
      begin
        wait (cfg_rst_n === 1'b0);
        wait (cfg_rst_n === 1'b1);
        cfg_access(1'b0, ADDR_RESEED_INTERVAL, 32'h0, 0, v, done);
        if (!done || v[15:0] !== 16'd256) fail("RESEED_INTERVAL read in the first cycle after all three resets");
      end
    join
    wait_seeded(3000);
    wait_key_idle(1000);
    wait_until_idle(3000, "after all three resets");
    check_registers("after all three resets");

    // staggered and overlapping
    push_key_load(3, 3, 1'b0, 44, 0);
    wait_key_idle(500);
    /*verilator unroll_disable*/
    for (int i = 0; i < 2; i++) push_block(3, -1, 0);
    reg_write(ADDR_RESEED_INTERVAL, 32'h0666);
    wait_cycles(120);
    fork
      pulse_resets(1'b1, 1'b0, 1'b0, 190.0, 0.0, 0.0);
      begin
        #(31.3);
        pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 125.0);
      end
      begin
        #(52.9);
        pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 60.0, 0.0);
        cfg_access(1'b0, ADDR_RESEED_INTERVAL, 32'h0, 0, v, done);
        if (!done || v[15:0] !== 16'd256) fail("RESEED_INTERVAL read made during core_rst_n");
      end
    join
    wait_seeded(3000);
    wait_until_idle(3000, "after staggered resets");
    push_key_load(3, 3, 1'b0, 44, 0);
    wait_key_idle(500);
    push_block(3, -1, 0);
    wait_until_idle(latency_spec + 100, "block after staggered resets");
    check_registers("end of the reset run");
  endtask

  // resets at every cycle of a register transfer, at a random phase
  task automatic test_reset_sweep();
    logic [31:0] v;
    logic [15:0] old_value;
    logic [15:0] new_value;
    bit done;
    bit acked_before;
    real assert_time;
    real release_time;
    real write_ack_time;
    real window;
    real core_ns;
    real delay;
    int kind;
    int offsets;
    int level0;
    int level1;
    int words_before;
    int words_after;

    // traffic in flight from the start
    push_key_load(11, seed % NK, 1'b1, 44, 0);
    push_block(11, -1, 0);
    push_block(11, -1, 0);

    // one undisturbed write sets the span of a transfer
    reg_write(ADDR_RESEED_INTERVAL, 32'd300);
    offsets = int'(host_ack_cycle - host_req_cycle) + 12;
    core_ns = core_period_ps / 1000.0;
    /*verilator unroll_disable*/
    for (int o = 0; o < offsets; o++) begin
      kind = (o + int'(seed)) % 3;
      old_value = m_interval;
      new_value = 16'(17 + $urandom % 4000);
      if (new_value == old_value) new_value++;
      host_ack_time = 0.0;
      delay = core_ns * o + core_ns * real'($urandom % 1000) / 1000.0;
      fork
        cfg_access(1'b1, ADDR_RESEED_INTERVAL, {16'h0, new_value}, 0, v, done);
        begin
          wait (cfg_req === 1'b1);
          #(delay);
          assert_time = $realtime;
          if (kind == 0) pulse_resets(1'b1, 1'b0, 1'b0, 125.0, 0.0, 0.0);
          else if (kind == 1) pulse_resets(1'b0, 1'b1, 1'b0, 0.0, 60.0, 0.0);
          else pulse_resets(1'b1, 1'b1, 1'b0, 125.0, 60.0, 0.0);
          release_time = $realtime;
        end
      join
      write_ack_time = host_ack_time;
      acked_before = write_ack_time > 0.0 && write_ack_time < assert_time;
      window = 3.0 * cfg_period_ps / 1000.0;
      cfg_access(1'b0, ADDR_RESEED_INTERVAL, 32'h0, 0, v, done);
      if (!done) fail($sformatf("offset %0d: read after a reset in a register transfer not served", o));
      else begin
        case (kind)
          0: begin
            if (acked_before) begin
              if (v[15:0] !== 16'd256) fail($sformatf("offset %0d, core_rst_n after the acknowledge: RESEED_INTERVAL reads %0d", o, v[15:0]));
            end else if (write_ack_time > release_time) begin
              if (v[15:0] !== new_value) fail($sformatf("offset %0d, core_rst_n: the write was acknowledged after reset but RESEED_INTERVAL reads %0d, written %0d", o, v[15:0], new_value));
            end else if (write_ack_time <= assert_time + window) begin
              if (v[15:0] !== new_value && v[15:0] !== 16'd256) fail($sformatf("offset %0d, core_rst_n: RESEED_INTERVAL reads %0d, written %0d", o, v[15:0], new_value));
            end
          end
          1: if (acked_before ? v[15:0] !== new_value : (v[15:0] !== new_value && v[15:0] !== old_value))
               fail($sformatf("offset %0d, cfg_rst_n: RESEED_INTERVAL reads %0d, old %0d, written %0d", o, v[15:0], old_value, new_value));
          default: if (v[15:0] !== 16'd256)
               fail($sformatf("offset %0d, both resets: RESEED_INTERVAL reads %0d, written %0d", o, v[15:0], new_value));
        endcase
      end
      m_interval = v[15:0];
      m_interval_known = 1'b1;
      new_value = 16'(17 + $urandom % 4000);
      reg_write(ADDR_RESEED_INTERVAL, {16'h0, new_value});
      expect_reg(ADDR_RESEED_INTERVAL, 32'hFFFF, {16'h0, new_value}, "after a reset in a register transfer");
      expect_reg(ADDR_ID, 32'hFFFF_FF00, 32'hC4AE_0100, "after a reset in a register transfer");
    end

    // trng_rst_n at random times while entropy crosses
    wait_seeded(3000);
    reg_write(ADDR_CTRL, 32'h0);
    trng_gap = 1;
    /*verilator unroll_disable*/
    for (int o = 0; o < 6; o++) begin
      trng_on = 1'b0;
      wait_cycles(30);
      reg_read(ADDR_POOL_LEVEL, v);
      level0 = int'(v[8:0]);
      if (level0 > 220) break;
      words_before = trng_words;
      trng_on = 1'b1;
      #(41.66 * (2 + $urandom % 4) + real'($urandom % 4166) / 100.0);
      pulse_resets(1'b0, 1'b0, 1'b1, 0.0, 0.0, 125.0);
      words_after = trng_words;
      repeat (2 + $urandom % 4) @(posedge trng_clk);
      trng_on = 1'b0;
      wait_cycles(30);
      reg_read(ADDR_POOL_LEVEL, v);
      level1 = int'(v[8:0]);
      if (level1 > level0 + trng_words - words_before)
        fail($sformatf("POOL_LEVEL %0d after trng_rst_n, from %0d with %0d words offered outside it", level1, level0, trng_words - words_before));
      if (level1 < level0 + (trng_words - words_after) - 3)
        fail($sformatf("POOL_LEVEL %0d after trng_rst_n, from %0d with %0d words offered after it", level1, level0, trng_words - words_after));
    end
    trng_gap = 0;
    trng_on = 1'b1;
    wait_until_idle(3000, "blocks from the start of the sweep");
    push_key_load(11, seed % NK, 1'b0, 44, 0);
    wait_key_idle(500);
    push_block(11, -1, 0);
    wait_until_idle(latency_spec + 100, "block after the sweep");
    check_registers("end of the reset sweep");
  endtask

  // trng_clk at seven core periods, its rising edge a third of a core period after core_clk's
  // a trial is then repeated exactly after each reset, since the two clocks keep one phase
  task automatic align_trng_clock();
    longint now_ps;
    longint new_period_ps;
    longint base_ps;
    longint offset_ps;
    longint target_ps;
    real now;
    @(posedge trng_clk);
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    new_period_ps = 7 * core_period_ps;
    base_ps = now_ps + trng_period_ps / 2 + (new_period_ps - new_period_ps / 2);
    offset_ps = (base_ps - core_phase_ps) % core_period_ps;
    target_ps = core_period_ps / 3;
    trng_stretch_ps = (target_ps - offset_ps + core_period_ps) % core_period_ps;
    trng_period_ps = new_period_ps;
    trng_phase_ps = base_ps + trng_stretch_ps;
    trng_sample_ns = trng_period_ps / 1000.0 - 0.1;
    @(posedge trng_clk);
    now = $realtime;
    now_ps = longint'(now * 1000.0);
    if (now_ps != trng_phase_ps) fail($sformatf("bench: trng_clk rose at %0d ps, expected %0d ps", now_ps, trng_phase_ps));
  endtask

  // one block right after seeding and, with both set, one after the first periodic reseed
  task automatic mask_trial(input int stream, input int flip_word, input int flip_bit, input bit both,
                            output blockshares_t first, output blockshares_t second, output int seeded_after, output int level);
    int unsigned start;
    int taken;
    logic [31:0] v;
    wait_until_idle(3000, "before a mask trial");
    wait_key_idle(1000);
    trng_on = 1'b0;
    stream_on = 1'b1;
    stream_select = stream;
    stream_flip_word = flip_word;
    stream_flip_mask = flip_word >= 0 ? 32'h1 << flip_bit : 32'h0;
    first = '0;
    second = '0;
    level = -1;

    // core_rst_n and trng_rst_n, set and released half a core period after core_clk rises
    @(posedge trng_clk);
    #(core_period_ps / 6000.0);
    core_rst_n = 1'b0;
    trng_rst_n = 1'b0;
    repeat (4) @(posedge trng_clk);
    #(core_period_ps / 6000.0);
    core_rst_n = 1'b1;
    trng_rst_n = 1'b1;
    start = cycle;
    taken = captured.size();

    // key and first block from the first cycles
    // entropy from the eighth trng_clk edge, once the core's reset has ended in the trng_clk domain as well,
    // so that word n of the stream is the nth word the FIFO takes
    push_key_load(MASK_SLOT, -2, 1'b0, 44, start + 4);
    push_block(MASK_SLOT, -2, start + 1);
    repeat (7) @(posedge trng_clk);
    #(1.0);
    stream_next = 0;
    trng_gap = 1;
    trng_budget = MASK_WORDS;
    trng_on = 1'b1;
    wait_seeded(3000);
    seeded_after = int'(seeded_cycle - start);
    if (both) begin
      push_block(MASK_SLOT, -2, seeded_cycle + 256 + 16);
      while (trng_budget != 0) @(core_sampled);
      wait_cycles(20);
      reg_read(ADDR_POOL_LEVEL, v);
      level = int'(v[8:0]);
      if (cycle >= seeded_cycle + 240) fail("bench: POOL_LEVEL was read after a periodic reseed may have begun");
    end
    wait_until_idle(latency_spec + 600, "mask trial");
    trng_on = 1'b0;
    if (captured.size() != taken + (both ? 2 : 1)) begin
      fail($sformatf("a mask trial gave %0d data blocks, expected %0d", captured.size() - taken, both ? 2 : 1));
      return;
    end
    first = captured[taken];
    if (both) second = captured[taken + 1];
  endtask

  function automatic int beats_equal(input blockshares_t x, input blockshares_t y);
    int n;
    n = 0;
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) if (x[128*k +: 128] === y[128*k +: 128]) n++;
    return n;
  endfunction

  task automatic test_masks();
    blockshares_t base [2];
    blockshares_t again [2];
    blockshares_t trial [2];
    int base_seeded;
    int base_level;
    int seeded_after;
    int level;
    int head;
    int word;
    int ones;
    int first_block;
    int picked;

    // one block and key with fixed shares, so that only the design's masks move the output shares
    picked = 5;
    fixed_block = block_file(picked);
    fixed_key = keyshares_file(int'(kat_keyidx[picked]));
    /*verilator unroll_disable*/
    for (int s = 0; s < 2; s++)
      for (int n = 0; n < MASK_WORDS; n++) entropy_stream[s][n] = $urandom;
    inputs_still = 1'b1;
    capture_on = 1'b1;
    wait_until_idle(3000, "before the mask checks");
    wait_key_idle(1000);
    align_trng_clock();

    // the same stream twice
    mask_trial(0, -1, 0, 1'b1, base[0], base[1], base_seeded, base_level);
    mask_trial(0, -1, 0, 1'b1, again[0], again[1], seeded_after, level);
    if (seeded_after != base_seeded) fail($sformatf("same entropy after a reset: seeded after %0d cycles, first time %0d", seeded_after, base_seeded));
    if (level != base_level) fail($sformatf("same entropy after a reset: POOL_LEVEL %0d, first time %0d", level, base_level));
    if (again[0] !== base[0] || again[1] !== base[1]) fail("same entropy after a reset gave other output shares");
    if (base_level < 4 || base_level >= MASK_WORDS) begin
      fail($sformatf("bench: %0d of %0d words left in the pool after seeding", base_level, MASK_WORDS));
      base_level = 4;
    end
    head = MASK_WORDS - base_level;
    note($sformatf("seeded %0d cycles after reset, words %0d to %0d left in the pool", base_seeded, head, MASK_WORDS - 1));

    // another stream
    mask_trial(1, -1, 0, 1'b1, trial[0], trial[1], seeded_after, level);
    /*verilator unroll_disable*/
    for (int b = 0; b < 2; b++)
      if (beats_equal(trial[b], base[b]) != 0) fail($sformatf("block %0d: %0d share beats equal under two entropy streams", b, beats_equal(trial[b], base[b])));

    // the pool word of the first periodic reseed, and the last word, which no reseed reaches before the second block ends
    mask_trial(0, head, 9, 1'b1, trial[0], trial[1], seeded_after, level);
    if (trial[0] !== base[0]) fail($sformatf("pool word %0d changed the shares of the block before its reseed", head));
    if (trial[1] === base[1]) fail($sformatf("pool word %0d left the shares of the block after its reseed unchanged", head));
    mask_trial(0, MASK_WORDS - 1, 22, 1'b1, trial[0], trial[1], seeded_after, level);
    if (trial[0] !== base[0] || trial[1] !== base[1]) fail($sformatf("pool word %0d, not yet reseeded, changed the shares", MASK_WORDS - 1));

    // one bit of a seeding word, each bit position once over eight words at every FIFO position
    // the diagonal starts at word 15, so that FIFO position p takes bits p + 1, p + 9, p + 17 and p + 25
    /*verilator unroll_disable*/
    for (int b = 0; b < 32; b++) begin
      word = 8 + (b + 7) % 8;
      mask_trial(0, word, b, 1'b0, trial[0], trial[1], seeded_after, level);
      if (seeded_after != base_seeded) fail($sformatf("word %0d bit %0d: seeded after %0d cycles, not %0d", word, b, seeded_after, base_seeded));
      if (trial[0] === base[0]) fail($sformatf("flipping bit %0d of seeding word %0d left the shares unchanged", b, word));
    end

    // balance of every share bit over a stream of the same block
    stream_on = 1'b0;
    trng_gap = 0;
    trng_budget = -1;
    trng_on = 1'b1;
    first_block = captured.size();
    /*verilator unroll_disable*/
    for (int i = 0; i < MASK_BLOCKS; i++) push_block(MASK_SLOT, -2, 0);
    wait_until_idle(MASK_BLOCKS * (interval_spec + 20) + 500, "stream of one block");
    if (captured.size() != first_block + MASK_BLOCKS) fail($sformatf("%0d of %0d blocks of the balance stream came out as data", captured.size() - first_block, MASK_BLOCKS));
    else begin
      /*verilator unroll_disable*/
      for (int i = 0; i < 512; i++) begin
        ones = 0;
        /*verilator unroll_disable*/
        for (int j = 0; j < MASK_BLOCKS; j++) ones += int'(captured[first_block + j][i]);
        if (ones < 5 || ones > MASK_BLOCKS - 5) fail($sformatf("share bit %0d of beat %0d is 1 in %0d of %0d blocks", i % 128, i / 128, ones, MASK_BLOCKS));
      end
      /*verilator unroll_disable*/
      for (int i = 0; i < MASK_BLOCKS; i++)
        for (int j = i + 1; j < MASK_BLOCKS; j++)
          if (beats_equal(captured[first_block + i], captured[first_block + j]) != 0) fail($sformatf("blocks %0d and %0d of the balance stream share a beat", i, j));
    end
    capture_on = 1'b0;
    inputs_still = 1'b0;
    check_registers("end of the mask checks");
  endtask

  // main
  initial begin : main
    errors = 0;
    blocks_checked = 0;
    faults_seen = 0;
    nokeys_seen = 0;
    latency_min = 1 << 30;
    latency_max = 0;
    item_count = 0;
    trng_on = 1'b0;
    trng_budget = -1;
    trng_gap = 0;
    inputs_still = 1'b0;
    trng_stretch_ps = 0;
    stream_on = 1'b0;
    stream_select = 0;
    stream_next = 0;
    stream_flip_word = -1;
    stream_flip_mask = '0;
    capture_on = 1'b0;
    core_resets = 0;
    core_releases = 0;
    cfg_resets = 0;
    core_release_cycle = 0;
    core_assert_time = 0.0;
    trng_words = 0;
    blocks_in = 0;
    last_kind = KIND_DATA;
    framing_drops = 0;
    cancel_slot = -1;
    key_stuck_reported = 1'b0;
    alarm_clear_pending = 1'b0;
    fault_since_clear = 1'b0;
    nokey_counts = -1;
    cfg_prev_ack = 1'b0;
    cfg_prev_req = 1'b0;
    cfg_prev_rdata = '0;
    host_ack_time = 0.0;
    host_req_cycle = 0;
    host_ack_cycle = 0;
    x_core_on = 1'b0;
    x_cfg_on = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trng_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = 8'h0;
    cfg_wdata = 32'h0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    /*verilator unroll_disable*/
    for (int s = 0; s < 32; s++) begin
      slot_valid[s] = 1'b0;
      slot_loading[s] = 1'b0;
      slot_changed[s] = 1'b0;
      slot_load[s] = 0;
      slot_bad[s] = 1'b0;
      slot_key[s] = '0;
      load_start_cycle[s] = 0;
    end
    /*verilator unroll_disable*/
    for (int s = 0; s < 32; s++)
      for (int r = 0; r < 11; r++)
        for (int k = 0; k < 4; k++) bank[s][r][k] = '0;
    set_lanes(8);

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 6.45;
    void'($urandom(seed));

    // clocks, asynchronous to each other
    core_period_ps = longint'(core_period_ns * 1000.0);
    core_high_ps = core_period_ps / 2;
    cfg_period_ps = 20000;
    trng_period_ps = 41660;
    core_phase_ps = 1300;
    cfg_phase_ps = 3700;
    trng_phase_ps = 9100;
    if (test_name == "reset_sweep") begin
      core_phase_ps = 100 + longint'($urandom) % 6000;
      cfg_phase_ps = 100 + longint'($urandom) % 19000;
      trng_phase_ps = 100 + longint'($urandom) % 40000;
    end
    core_drive_ns = core_period_ns * 0.15;
    core_sample_ns = core_period_ps / 1000.0 - 0.1;
    cfg_drive_ns = 2.0;
    cfg_sample_ns = cfg_period_ps / 1000.0 - 0.1;
    trng_drive_ns = 3.0;
    trng_sample_ns = trng_period_ps / 1000.0 - 0.1;
    align_tolerance_ps = longint'(core_drive_ns * 500.0);
    watchdog_ns = test_name == "overrun" ? 1600000.0 : (test_name == "seeding" ? 500000.0 : 150000.0);
    config_done = 1'b1;

    build_sbox();
    load_vectors();
    in_expect = '{default: '0};

    case (test_name)
      "workload": begin
        bring_up(1'b1);
        test_workload();
      end
      "single": begin
        bring_up(1'b1);
        test_single();
      end
      "keyload": begin
        bring_up(1'b1);
        test_keyload();
      end
      "nokey": begin
        bring_up(1'b1);
        test_nokey();
      end
      "fault": begin
        bring_up(1'b1);
        test_fault();
      end
      "seeding": begin
        test_seeding();
        test_masks();
      end
      "resets": begin
        bring_up(1'b1);
        test_resets();
      end
      "reset_beats": begin
        bring_up(1'b1);
        test_reset_beats();
      end
      "reset_sweep": begin
        bring_up(1'b1);
        test_reset_sweep();
      end
      "regs": begin
        bring_up(1'b0);
        test_regs();
      end
      "overrun": begin
        bring_up(1'b0);
        test_overrun();
      end
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule

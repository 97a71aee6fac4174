module chirk_keystore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [127:0] key_data,
  input  logic [4:0]   key_slot,
  input  logic [3:0]   key_round,
  input  logic [1:0]   key_beat,
  input  logic         rd_req_a,
  input  logic [3:0]   rd_bank_a,
  input  logic [7:0]   rd_addr_a,
  output logic [63:0]  rd_data_a,
  input  logic         rd_req_b,
  input  logic [3:0]   rd_bank_b,
  input  logic [7:0]   rd_addr_b,
  output logic [63:0]  rd_data_b,
  input  logic         k0_req_a,
  input  logic [7:0]   k0_addr_a,
  output logic [63:0]  k0_data_a,
  input  logic         k0_req_b,
  input  logic [7:0]   k0_addr_b,
  output logic [63:0]  k0_data_b,
  input  logic [4:0]   query_tag_a,
  output logic         query_valid_a,
  output logic         query_loading_a,
  input  logic [4:0]   query_tag_b,
  output logic         query_valid_b,
  output logic         query_loading_b,
  input  logic [2:0]   bound_valid,
  input  logic [14:0]  bound_tag,
  input  logic         cancel_valid,
  input  logic [4:0]   cancel_slot,
  output logic [31:0]  slot_valid_bits,
  output logic [31:0]  slot_loading_bits,
  output logic         keyseq_event,
  output logic         mismatch
);

  localparam int BANKS = 11;
  localparam int SLOTS = 32;

  // key port write register
  logic         key_take;
  logic         write_clk;
  logic [127:0] write_key;
  logic [4:0]   write_slot_a;
  logic [4:0]   write_slot_b;
  logic [3:0]   write_round;
  logic [1:0]   write_beat;
  logic         write_full;
  logic         write_upper;

  assign key_take = key_valid & key_ready;

  chirk_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (key_take),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_key <= key_data;
    write_slot_a <= key_slot;
    write_slot_b <= key_slot;
    write_round <= key_round;
    write_beat <= key_beat;
  end

  // slot state, one copy for each set's lookup
  logic [SLOTS-1:0] slot_valid_a;
  logic [SLOTS-1:0] slot_loading_a;
  logic [SLOTS-1:0] slot_valid_b;
  logic [SLOTS-1:0] slot_loading_b;
  logic [SLOTS-1:0] write_slot_select;
  logic [SLOTS-1:0] write_slot_select_b;
  logic [SLOTS-1:0] cancel_select;
  logic [SLOTS-1:0] slot_abort;
  logic [SLOTS-1:0] slot_start;
  logic [SLOTS-1:0] slot_finish;

  assign query_valid_a = slot_valid_a[query_tag_a];
  assign query_loading_a = slot_loading_a[query_tag_a];
  assign query_valid_b = slot_valid_b[query_tag_b];
  assign query_loading_b = slot_loading_b[query_tag_b];
  assign slot_valid_bits = slot_valid_a;
  assign slot_loading_bits = slot_loading_a;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      write_slot_select[k] = write_slot_a == 5'(k);
      write_slot_select_b[k] = write_slot_b == 5'(k);
      cancel_select[k] = cancel_valid & (cancel_slot == 5'(k));
    end
  end

  // read requests by bank
  logic [BANKS-1:0] read_a_hit;
  logic [BANKS-1:0] read_b_hit;
  logic [BANKS-1:0] round_select;

  always_comb begin
    read_a_hit[0] = k0_req_a;
    read_b_hit[0] = k0_req_b;
    for (int b = 1; b < BANKS; b++) begin
      read_a_hit[b] = rd_req_a & (rd_bank_a == 4'(b));
      read_b_hit[b] = rd_req_b & (rd_bank_b == 4'(b));
    end
    for (int b = 0; b < BANKS; b++) begin
      round_select[b] = write_round == 4'(b);
    end
  end

  // write decision
  logic load_start;
  logic slot_differ;
  logic beat_legal;
  logic cancel_hit;
  logic bound_hit;
  logic write_allowed;
  logic beat_drop;
  logic write_go;
  logic [BANKS-1:0] write_bank;
  logic write_done;
  logic load_finish;
  logic write_full_next;

  assign load_start = (write_round == 4'd0) & (write_beat == 2'd0);
  assign slot_differ = write_slot_a != write_slot_b;
  // Either copy keeps a load going and both must agree that a slot is valid to stop its writes,
  // so that an upset of one copy neither ends a load early nor cuts it short.
  assign beat_legal = (write_round < 4'(BANKS))
                    & (load_start | slot_loading_a[write_slot_a] | slot_loading_b[write_slot_a]);
  assign cancel_hit = cancel_valid & (cancel_slot == write_slot_a);

  always_comb begin
    bound_hit = 1'b0;
    for (int e = 0; e < 3; e++) begin
      bound_hit = bound_hit | (bound_valid[e] & (bound_tag[5*e +: 5] == write_slot_a));
    end
  end

  // A valid slot can still bind a block in this cycle, so a load beat waits until the slot
  // is no longer valid and any block that bound to it is seen on bound_valid.
  assign beat_drop = write_full & (~beat_legal | cancel_hit | slot_differ);
  assign write_allowed = write_full & ~beat_drop & ~(slot_valid_a[write_slot_a] & slot_valid_b[write_slot_a])
                       & ~bound_hit;

  // reads win, and each bank decides against its own reads to keep the broadcast short
  assign write_bank = {BANKS{write_allowed}} & round_select & ~(read_a_hit | read_b_hit);
  assign write_go = |write_bank;
  assign write_done = write_go & write_upper;
  assign load_finish = write_done & (write_round == 4'd10) & (write_beat == 2'd3);
  assign write_full_next = key_take | (write_full & ~beat_drop & ~write_done);

  // A beat whose two slot copies differ is dropped, and the loads of both slots that it names
  // end as if cancelled, so that a block waiting for either slot is answered without a key
  // rather than waiting for a load that can no longer finish.
  assign slot_start = {SLOTS{write_full & load_start & ~slot_differ}} & write_slot_select;
  assign slot_finish = {SLOTS{load_finish}} & write_slot_select;
  assign slot_abort = {SLOTS{write_full & slot_differ}} & (write_slot_select | write_slot_select_b);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_full <= 1'b0;
      write_upper <= 1'b0;
      key_ready <= 1'b0;
      keyseq_event <= 1'b0;
      slot_valid_a <= '0;
      slot_loading_a <= '0;
      slot_valid_b <= '0;
      slot_loading_b <= '0;
      mismatch <= 1'b0;
    end else begin
      write_full <= write_full_next;
      key_ready <= ~write_full_next;
      if (key_take) begin
        write_upper <= 1'b0;
      end else if (write_go) begin
        write_upper <= ~write_upper;
      end
      keyseq_event <= write_full & ~beat_legal;
      slot_valid_a <= slot_finish | (slot_valid_a & ~slot_start);
      slot_loading_a <= ~slot_finish & ~cancel_select & ~slot_abort & (slot_start | slot_loading_a);
      slot_valid_b <= slot_finish | (slot_valid_b & ~slot_start);
      slot_loading_b <= ~slot_finish & ~cancel_select & ~slot_abort & (slot_start | slot_loading_b);
      mismatch <= (rd_req_a & rd_req_b) | (k0_req_a & k0_req_b) | (write_full & slot_differ)
                | (slot_valid_a != slot_valid_b) | (slot_loading_a != slot_loading_b);
    end
  end

  // banks
  logic [7:0]             write_addr;
  logic [63:0]            write_word;
  logic [BANKS-1:0][63:0] bank_data;

  assign write_addr = {write_slot_a, write_beat, write_upper};
  assign write_word = write_upper ? write_key[127:64] : write_key[63:0];

  for (genvar b = 0; b < BANKS; b++) begin : u_bank
    logic        request;
    logic [7:0]  request_addr;
    logic        access;
    logic        access_write;
    logic [7:0]  access_addr;
    logic [63:0] access_data;
    logic        read_done;
    logic [63:0] read_word;
    logic [63:0] bank_word;
    logic        addr_clk;
    logic        data_clk;
    logic        word_clk;

    assign request = read_a_hit[b] | read_b_hit[b] | write_bank[b];

    always_comb begin
      if (read_a_hit[b]) begin
        request_addr = (b == 0) ? k0_addr_a : rd_addr_a;
      end else if (read_b_hit[b]) begin
        request_addr = (b == 0) ? k0_addr_b : rd_addr_b;
      end else begin
        request_addr = write_addr;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        access <= 1'b0;
        access_write <= 1'b0;
        read_done <= 1'b0;
      end else begin
        access <= request;
        access_write <= write_bank[b];
        read_done <= access & ~access_write;
      end
    end

    chirk_clock_gate u_addr_gate (
      .clk       (clk),
      .enable    (request),
      .test_mode (test_mode),
      .gated_clk (addr_clk)
    );

    chirk_clock_gate u_data_gate (
      .clk       (clk),
      .enable    (write_bank[b]),
      .test_mode (test_mode),
      .gated_clk (data_clk)
    );

    always_ff @(posedge addr_clk) begin
      access_addr <= request_addr;
    end

    always_ff @(posedge data_clk) begin
      access_data <= write_word;
    end

    chirk_sram_256x64 u_sram (
      .clk    (clk),
      .enable (access),
      .write  (access_write),
      .addr   (access_addr),
      .wdata  (access_data),
      .rdata  (read_word)
    );

    // the macro's output is slow, so it goes straight into this register
    chirk_clock_gate u_word_gate (
      .clk       (clk),
      .enable    (read_done),
      .test_mode (test_mode),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      bank_word <= read_word;
    end

    assign bank_data[b] = bank_word;
  end

  // return pipelines, one per set
  logic [2:0]      round_read_a;
  logic [2:0]      round_read_b;
  logic [2:0]      key0_read_a;
  logic [2:0]      key0_read_b;
  logic [2:0][3:0] round_bank_a;
  logic [2:0][3:0] round_bank_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_read_a <= '0;
      round_read_b <= '0;
      key0_read_a <= '0;
      key0_read_b <= '0;
    end else begin
      round_read_a <= {round_read_a[1:0], rd_req_a};
      round_read_b <= {round_read_b[1:0], rd_req_b};
      key0_read_a <= {key0_read_a[1:0], k0_req_a};
      key0_read_b <= {key0_read_b[1:0], k0_req_b};
    end
  end

  always_ff @(posedge clk) begin
    round_bank_a <= {round_bank_a[1:0], rd_bank_a};
    round_bank_b <= {round_bank_b[1:0], rd_bank_b};
  end

  // return muxes
  logic [63:0] round_word_a;
  logic [63:0] round_word_b;
  logic        round_a_clk;
  logic        round_b_clk;
  logic        key0_a_clk;
  logic        key0_b_clk;

  always_comb begin
    round_word_a = '0;
    round_word_b = '0;
    for (int b = 1; b < BANKS; b++) begin
      round_word_a = round_word_a | ({64{round_bank_a[2] == 4'(b)}} & bank_data[b]);
      round_word_b = round_word_b | ({64{round_bank_b[2] == 4'(b)}} & bank_data[b]);
    end
  end

  chirk_clock_gate u_round_a_gate (
    .clk       (clk),
    .enable    (round_read_a[2]),
    .test_mode (test_mode),
    .gated_clk (round_a_clk)
  );

  chirk_clock_gate u_round_b_gate (
    .clk       (clk),
    .enable    (round_read_b[2]),
    .test_mode (test_mode),
    .gated_clk (round_b_clk)
  );

  chirk_clock_gate u_key0_a_gate (
    .clk       (clk),
    .enable    (key0_read_a[2]),
    .test_mode (test_mode),
    .gated_clk (key0_a_clk)
  );

  chirk_clock_gate u_key0_b_gate (
    .clk       (clk),
    .enable    (key0_read_b[2]),
    .test_mode (test_mode),
    .gated_clk (key0_b_clk)
  );

  always_ff @(posedge round_a_clk) begin
    rd_data_a <= round_word_a;
  end

  always_ff @(posedge round_b_clk) begin
    rd_data_b <= round_word_b;
  end

  always_ff @(posedge key0_a_clk) begin
    k0_data_a <= bank_data[0];
  end

  always_ff @(posedge key0_b_clk) begin
    k0_data_b <= bank_data[0];
  end

endmodule

module chirk_din (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         din_valid,
  output logic         din_ready,
  input  logic [127:0] din_data,
  input  logic [1:0]   din_beat,
  input  logic [4:0]   din_tag,
  input  logic         seeded,
  output logic         k0_req_a,
  output logic [7:0]   k0_addr_a,
  input  logic [63:0]  k0_data_a,
  output logic         k0_req_b,
  output logic [7:0]   k0_addr_b,
  input  logic [63:0]  k0_data_b,
  output logic [4:0]   query_tag_a,
  input  logic         query_valid_a,
  input  logic         query_loading_a,
  output logic [4:0]   query_tag_b,
  input  logic         query_valid_b,
  input  logic         query_loading_b,
  output logic         bound,
  output logic [4:0]   bound_tag,
  output logic         blk_pending,
  output logic [4:0]   blk_tag_a,
  output logic [4:0]   blk_tag_b,
  output logic         blk_nokey_a,
  output logic         blk_nokey_b,
  output logic         blk_bound,
  input  logic         last_window,
  output logic         last_taken,
  output logic [511:0] buf_data,
  output logic         framing_event,
  output logic         nokey_event
);

  // framing
  logic       take;
  logic       take_first;
  logic       take_next;
  logic [3:0] take_beat;
  logic [1:0] expected;
  logic [1:0] expected_next;

  assign take = din_valid & din_ready;
  assign take_first = take & (din_beat == 2'd0);
  assign take_next = take & (din_beat != 2'd0) & (din_beat == expected);

  always_comb begin
    take_beat[0] = take_first;
    for (int k = 1; k < 4; k++) begin
      take_beat[k] = take_next & (din_beat == 2'(k));
    end
  end

  always_comb begin
    if (take_first) begin
      expected_next = 2'd1;
    end else if (take_next) begin
      expected_next = expected + 2'd1;
    end else begin
      expected_next = expected;
    end
  end

  // slot lookup, set A copy
  logic [4:0] tag_a;
  logic       wait_a;
  logic       nokey_a;
  logic       bind_a;
  logic       refuse_a;

  assign bind_a = wait_a & query_valid_a;
  assign refuse_a = wait_a & ~query_valid_a & ~query_loading_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= '0;
      wait_a <= 1'b0;
      nokey_a <= 1'b0;
    end else if (take_first) begin
      tag_a <= din_tag;
      wait_a <= 1'b1;
      nokey_a <= 1'b0;
    end else begin
      wait_a <= wait_a & ~bind_a & ~refuse_a;
      nokey_a <= nokey_a | refuse_a;
    end
  end

  // slot lookup, set B copy
  logic [4:0] tag_b;
  logic       wait_b;
  logic       nokey_b;
  logic       bind_b;
  logic       refuse_b;

  assign bind_b = wait_b & query_valid_b;
  assign refuse_b = wait_b & ~query_valid_b & ~query_loading_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_b <= '0;
      wait_b <= 1'b0;
      nokey_b <= 1'b0;
    end else if (take_first) begin
      tag_b <= din_tag;
      wait_b <= 1'b1;
      nokey_b <= 1'b0;
    end else begin
      wait_b <= wait_b & ~bind_b & ~refuse_b;
      nokey_b <= nokey_b | refuse_b;
    end
  end

  assign query_tag_a = tag_a;
  assign query_tag_b = tag_b;

  // key-0 reads, words 0 to 3 for set A then 4 to 7 for set B
  logic       run_a;
  logic [1:0] count_a;
  logic       run_b;
  logic [2:0] count_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_a <= 1'b0;
      count_a <= '0;
      run_b <= 1'b0;
      count_b <= '0;
    end else if (take_first) begin
      run_a <= 1'b0;
      run_b <= 1'b0;
    end else begin
      if (bind_a) begin
        run_a <= 1'b1;
        count_a <= '0;
      end else if (run_a) begin
        run_a <= count_a != 2'd3;
        count_a <= count_a + 2'd1;
      end
      if (bind_b) begin
        run_b <= 1'b1;
        count_b <= '0;
      end else if (run_b) begin
        run_b <= count_b != 3'd7;
        count_b <= count_b + 3'd1;
      end
    end
  end

  assign k0_req_a = run_a;
  assign k0_addr_a = {tag_a, 1'b0, count_a};
  assign k0_req_b = run_b & count_b[2];
  assign k0_addr_b = {tag_b, 1'b1, count_b[1:0]};

  // returns, four cycles after each request
  logic [3:0] return_a;
  logic [3:0] return_b;
  logic [2:0] word_a;
  logic [2:0] word_b;
  logic       apply_a;
  logic       apply_b;

  assign apply_a = return_a[3];
  assign apply_b = return_b[3];

  // a new block drops the reads still in flight for the old one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_a <= '0;
      return_b <= '0;
      word_a <= '0;
      word_b <= '0;
    end else if (take_first) begin
      return_a <= '0;
      return_b <= '0;
      word_a <= '0;
      word_b <= '0;
    end else begin
      return_a <= {return_a[2:0], k0_req_a};
      return_b <= {return_b[2:0], k0_req_b};
      if (apply_a) begin
        word_a <= word_a + 3'd1;
      end
      if (apply_b) begin
        word_b <= word_b + 3'd1;
      end
    end
  end

  // buffer, each half accumulates its beat and its key word in either order
  logic [3:0][1:0]        key_half;
  logic [3:0][1:0][63:0]  key_word;
  logic [3:0][1:0]        half_load;
  logic [3:0][1:0][63:0]  half_add;
  logic [3:0][1:0][63:0]  beat_data;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int h = 0; h < 2; h++) begin
        key_half[k][h] = apply_a & (word_a[1:0] == 2'(2 * k + h));
        key_half[k + 2][h] = apply_b & (word_b[1:0] == 2'(2 * k + h));
        key_word[k][h] = k0_data_a;
        key_word[k + 2][h] = k0_data_b;
      end
    end
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        half_load[k][h] = take_beat[k] | key_half[k][h];
        half_add[k][h] = ({64{take_beat[k]}} & din_data[64*h +: 64])
                       ^ ({64{key_half[k][h]}} & key_word[k][h]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      if (take_first) begin
        beat_data[0][h] <= din_data[64*h +: 64];
      end else if (half_load[0][h]) begin
        beat_data[0][h] <= beat_data[0][h] ^ half_add[0][h];
      end
    end
    for (int k = 1; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        if (take_first) begin
          beat_data[k][h] <= '0;
        end else if (half_load[k][h]) begin
          beat_data[k][h] <= beat_data[k][h] ^ half_add[k][h];
        end
      end
    end
  end

  assign buf_data = beat_data;

  // block state and port
  logic ready_a;
  logic ready_b;

  assign ready_a = nokey_a | word_a[2];
  assign ready_b = nokey_b | word_b[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected <= '0;
      din_ready <= 1'b0;
      blk_pending <= 1'b0;
      bound <= 1'b0;
      last_taken <= 1'b0;
      framing_event <= 1'b0;
      nokey_event <= 1'b0;
    end else begin
      expected <= expected_next;
      din_ready <= seeded & ((expected_next != 2'd3) | (last_window & blk_pending));
      blk_pending <= (expected == 2'd3) & ~take_first & ~take_beat[3] & ready_a & ready_b;
      if (take_first | last_taken) begin
        bound <= 1'b0;
      end else if (bind_a) begin
        bound <= 1'b1;
      end
      last_taken <= take_beat[3];
      framing_event <= take & ~take_first & ~take_next;
      nokey_event <= refuse_a & ~take_first;
    end
  end

  assign bound_tag = tag_a;
  assign blk_tag_a = tag_a;
  assign blk_tag_b = tag_b;
  assign blk_nokey_a = nokey_a;
  assign blk_nokey_b = nokey_b;
  assign blk_bound = bound;

endmodule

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
  output logic         nokey_event,
  output logic         mismatch
);

  // framing, with the expected beat and din_ready held once for each set
  logic       take;
  logic       take_first;
  logic       take_next;
  logic [3:0] take_beat;
  logic [1:0] expected_a;
  logic [1:0] expected_b;
  logic [1:0] expected_next_a;
  logic [1:0] expected_next_b;
  logic       din_ready_a;
  logic       din_ready_b;

  // A beat is taken only when both copies are ready, and it is in order when it is the next beat
  // of either copy, so that an upset of one copy neither takes a last beat outside its window nor
  // drops a beat of the block.
  assign din_ready = din_ready_a & din_ready_b;
  assign take = din_valid & din_ready;
  assign take_first = take & (din_beat == 2'd0);
  assign take_next = take & (din_beat != 2'd0) & ((din_beat == expected_a) | (din_beat == expected_b));

  always_comb begin
    take_beat[0] = take_first;
    for (int k = 1; k < 4; k++) begin
      take_beat[k] = take_next & (din_beat == 2'(k));
    end
  end

  always_comb begin
    if (take_first) begin
      expected_next_a = 2'd1;
      expected_next_b = 2'd1;
    end else if (take_next) begin
      expected_next_a = din_beat + 2'd1;
      expected_next_b = din_beat + 2'd1;
    end else begin
      expected_next_a = expected_a;
      expected_next_b = expected_b;
    end
  end

  // A block whose key-0 step counters end apart is answered as a block with no key, so that an
  // upset that stops one counter neither holds the block nor lets it run with a partial key.
  logic fetch_split;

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
      nokey_a <= nokey_a | refuse_a | fetch_split;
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
      nokey_b <= nokey_b | refuse_b | fetch_split;
    end
  end

  assign query_tag_a = tag_a;
  assign query_tag_b = tag_b;

  // Key-0 reads follow a fixed schedule from the bind, one step counter a set: set A reads
  // words 0 to 3 in steps 4 to 7, set B words 4 to 7 in steps 8 to 11, each word is added four
  // steps after its read, and the key is complete at step 16, which the counter holds.
  logic [4:0] fetch_a;
  logic [4:0] fetch_b;
  logic       apply_a;
  logic       apply_b;
  logic       fetched_a;
  logic       fetched_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_a <= '0;
      fetch_b <= '0;
    end else if (take_first) begin
      fetch_a <= '0;
      fetch_b <= '0;
    end else begin
      if (bind_a) begin
        fetch_a <= 5'd4;
      end else if ((fetch_a != 5'd0) & ~fetch_a[4]) begin
        fetch_a <= fetch_a + 5'd1;
      end
      if (bind_b) begin
        fetch_b <= 5'd4;
      end else if ((fetch_b != 5'd0) & ~fetch_b[4]) begin
        fetch_b <= fetch_b + 5'd1;
      end
    end
  end

  assign k0_req_a = fetch_a[4:2] == 3'b001;
  assign k0_addr_a = {tag_a, 1'b0, fetch_a[1:0]};
  assign k0_req_b = fetch_b[4:2] == 3'b010;
  assign k0_addr_b = {tag_b, 1'b1, fetch_b[1:0]};
  assign apply_a = fetch_a[4:2] == 3'b010;
  assign apply_b = fetch_b[4:2] == 3'b011;
  assign fetched_a = fetch_a[4];
  assign fetched_b = fetch_b[4];
  assign fetch_split = fetched_a ^ fetched_b;

  // buffer, each half accumulates its beat and its key word in either order
  logic [3:0][1:0]        key_half;
  logic [3:0][1:0][63:0]  key_word;
  logic [3:0][1:0]        half_load;
  logic [3:0][1:0][63:0]  half_add;
  logic [3:0][1:0][63:0]  beat_data;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int h = 0; h < 2; h++) begin
        key_half[k][h] = apply_a & (fetch_a[1:0] == 2'(2 * k + h));
        key_half[k + 2][h] = apply_b & (fetch_b[1:0] == 2'(2 * k + h));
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
  logic last_due;

  assign ready_a = nokey_a | fetched_a;
  assign ready_b = nokey_b | fetched_b;
  assign last_due = (expected_a == 2'd3) | (expected_b == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_a <= '0;
      expected_b <= '0;
      din_ready_a <= 1'b0;
      din_ready_b <= 1'b0;
      blk_pending <= 1'b0;
      bound <= 1'b0;
      last_taken <= 1'b0;
      framing_event <= 1'b0;
      nokey_event <= 1'b0;
    end else begin
      expected_a <= expected_next_a;
      expected_b <= expected_next_b;
      din_ready_a <= seeded & ((expected_next_a != 2'd3) | (last_window & blk_pending));
      din_ready_b <= seeded & ((expected_next_b != 2'd3) | (last_window & blk_pending));
      blk_pending <= last_due & ~take_first & ~take_beat[3] & ready_a & ready_b;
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

  // copy comparison
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= (expected_a != expected_b) | (din_ready_a != din_ready_b)
                | (wait_a != wait_b) | (fetch_a != fetch_b);
    end
  end

  assign bound_tag = tag_a;
  assign blk_tag_a = tag_a;
  assign blk_tag_b = tag_b;
  assign blk_nokey_a = nokey_a;
  assign blk_nokey_b = nokey_b;
  assign blk_bound = bound;

endmodule

module chirk_keystream #(
  parameter int INDEX = 0,
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             reseed_valid,
  input  logic [31:0]      reseed_data,
  output logic [WIDTH-1:0] keystream,
  output logic             seeded
);

  localparam int STEPS = 64;

  // Trivium layout with s1 at bit 0, the key in s1..s80, the IV in s94..s173 and ones in
  // s286..s288, where the key is a fixed pattern (digits of pi) and the IV is the lane index
  localparam logic [79:0] KEY = 80'h243f_6a88_85a3_08d3_1319;
  localparam logic [79:0] IV = 80'(INDEX);
  localparam logic [287:0] RESET_STATE = {3'b111, 108'd0, 4'd0, IV, 13'd0, KEY};

  logic [287:0]     state_q;
  logic [287:0]     state_next;
  logic [WIDTH-1:0] stream_next;

  // 64 steps a cycle
  // every tap is at least 66 places from its register's input, so each new bit is a function
  // of state_q alone, three XOR levels deep
  always_comb begin
    logic [287:0] s;
    logic         t1;
    logic         t2;
    logic         t3;
    s = state_q;
    for (int i = 0; i < STEPS; i++) begin
      t1 = s[65] ^ s[92] ^ (s[90] & s[91]) ^ s[170];
      t2 = s[161] ^ s[176] ^ (s[174] & s[175]) ^ s[263];
      t3 = s[242] ^ s[287] ^ (s[285] & s[286]) ^ s[68];
      s = {s[286:177], t2, s[175:93], t1, s[91:0], t3};
    end
    state_next = s;
    state_next[31:0] = s[31:0] ^ (reseed_data & {32{reseed_valid}});
  end

  // output bit of step i, read from the current state
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      stream_next[i] = state_q[65 - i] ^ state_q[92 - i] ^ state_q[161 - i] ^ state_q[176 - i]
                       ^ state_q[242 - i] ^ state_q[287 - i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RESET_STATE;
      keystream <= '0;
    end else begin
      state_q <= state_next;
      keystream <= stream_next;
    end
  end

  // seeded after nine folds and 32 more cycles
  logic [5:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
      seeded <= 1'b0;
    end else if (!seeded) begin
      if (reseed_valid || count_q >= 6'd9) begin
        count_q <= count_q + 6'd1;
      end
      if (count_q == 6'd40) begin
        seeded <= 1'b1;
      end
    end
  end

endmodule

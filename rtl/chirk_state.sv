module chirk_state #(
  parameter  int LANES = 8,
  localparam int CPL = chirk_pkg::chains_per_lane(LANES)
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

  // round key words
  input  logic [7:0]              key_write_a,
  input  logic [7:0]              key_write_b,
  input  logic [63:0]             rd_data_a,
  input  logic [63:0]             rd_data_b,

  // steps
  input  logic [1:0]              state_write_a,
  input  logic [1:0]              state_write_b,
  input  logic [1:0]              state_load_a,
  input  logic [1:0]              state_load_b,
  input  logic [1:0]              state_affine_a,
  input  logic [1:0]              state_affine_b,
  input  logic                    sbox_slot_a,
  input  logic                    sbox_slot_b,
  input  logic [15:0]             mix_select_a,
  input  logic [15:0]             mix_select_b,
  input  logic                    ld_buf_a,
  input  logic                    ld_buf_b,

  // input block, lanes and result
  input  logic [511:0]            buf_data,
  input  logic [LANES*CPL*32-1:0] sbox_a,
  input  logic [LANES*CPL*32-1:0] sbox_b,
  output logic [LANES*CPL*16-1:0] ld_x_a,
  output logic [LANES*CPL*16-1:0] ld_x_b,
  output logic [511:0]            result
);

  import chirk_pkg::*;

  localparam int LANE_SBOX = 2 * CPL * 16;
  localparam int LANE_LOAD = CPL * 16;

  logic [1:0][7:0]                key_write;
  logic [1:0][63:0]               rd_data;
  logic [1:0][1:0]                state_write;
  logic [1:0][1:0]                state_load;
  logic [1:0][1:0]                state_affine;
  logic [1:0]                     sbox_slot;
  logic [1:0][15:0]               mix_select;
  logic [1:0]                     ld_buf;
  logic [1:0][LANES*CPL*32-1:0]   sbox;
  logic [1:0][LANES*CPL*16-1:0]   ld_x;

  function automatic logic [127:0] shift_rows(input logic [127:0] data);
    logic [127:0] shifted;
    for (int n = 0; n < 16; n++) begin
      shifted[8 * n +: 8] = data[8 * (4 * ((n / 4 + n % 4) % 4) + n % 4) +: 8];
    end
    return shifted;
  endfunction

  assign key_write[0] = key_write_a;
  assign key_write[1] = key_write_b;
  assign rd_data[0] = rd_data_a;
  assign rd_data[1] = rd_data_b;
  assign state_write[0] = state_write_a;
  assign state_write[1] = state_write_b;
  assign state_load[0] = state_load_a;
  assign state_load[1] = state_load_b;
  assign state_affine[0] = state_affine_a;
  assign state_affine[1] = state_affine_b;
  assign sbox_slot[0] = sbox_slot_a;
  assign sbox_slot[1] = sbox_slot_b;
  assign mix_select[0] = mix_select_a;
  assign mix_select[1] = mix_select_b;
  assign ld_buf[0] = ld_buf_a;
  assign ld_buf[1] = ld_buf_b;
  assign sbox[0] = sbox_a;
  assign sbox[1] = sbox_b;
  assign ld_x_a = ld_x[0];
  assign ld_x_b = ld_x[1];

  // Set A holds shares 0 and 1 and set B shares 2 and 3, each half under its own controls.
  for (genvar h = 0; h < 2; h++) begin : u_set
    localparam logic [7:0] CODE = h == 0 ? CODE_A : CODE_B;
    localparam logic [7:0] CODE_INV = h == 0 ? CODE_A_INV : CODE_B_INV;

    logic [255:0] buf_half;
    logic [255:0] state_value [2];
    logic [255:0] key_value [2];
    logic [255:0] affine_value;
    logic [255:0] round_state;
    logic [255:0] round_key;
    logic [255:0] shifted;
    logic [255:0] mixed;
    logic [255:0] next_value;
    logic [255:0] final_value;
    logic [255:0] load_value;

    assign buf_half = buf_data[256 * h +: 256];

    // affine map of the returned S-box values
    for (genvar i = 0; i < 16; i++) begin : u_byte
      localparam int LANE = i / CPL;
      localparam int CHAIN = i % CPL;

      logic [15:0] sbox_value;

      assign sbox_value = sbox_slot[h] ? sbox[h][LANE * LANE_SBOX + (CPL + CHAIN) * 16 +: 16]
                                       : sbox[h][LANE * LANE_SBOX + CHAIN * 16 +: 16];
      assign affine_value[8 * i +: 8] = affine_share0(sbox_value[7:0]);
      assign affine_value[128 + 8 * i +: 8] = affine_mask(sbox_value[15:8], CODE, CODE_INV);
    end

    // ShiftRows, MixColumns and round key of the slot at its last phase
    // each byte position has its own copy of the slot select, to keep the select's fanout short
    for (genvar i = 0; i < 16; i++) begin : u_select
      for (genvar k = 0; k < 2; k++) begin : u_share
        localparam int BYTE = 128 * k + 8 * i;

        assign round_state[BYTE +: 8] = mix_select[h][i] ? state_value[1][BYTE +: 8] : state_value[0][BYTE +: 8];
        assign round_key[BYTE +: 8] = mix_select[h][i] ? key_value[1][BYTE +: 8] : key_value[0][BYTE +: 8];
      end
    end

    for (genvar k = 0; k < 2; k++) begin : u_share
      assign shifted[128 * k +: 128] = shift_rows(round_state[128 * k +: 128]);

      chirk_mixcolumns u_mixcolumns (
        .data_in  (shifted[128 * k +: 128]),
        .data_out (mixed[128 * k +: 128])
      );
    end

    assign next_value = mixed ^ round_key;
    assign final_value = shifted ^ round_key;
    assign result[256 * h +: 256] = final_value;

    // lane loads
    assign load_value = ld_buf[h] ? buf_half : next_value;

    for (genvar n = 0; n < LANES * CPL; n++) begin : u_chain
      localparam int LANE = n / CPL;
      localparam int CHAIN = n % CPL;

      if (n < 16) begin : u_used
        assign ld_x[h][LANE * LANE_LOAD + CHAIN * 16 +: 16] = {load_value[128 + 8 * n +: 8],
                                                               load_value[8 * n +: 8]};
      end else begin : u_spare
        assign ld_x[h][LANE * LANE_LOAD + CHAIN * 16 +: 16] = 16'h0000;
      end
    end

    for (genvar s = 0; s < 2; s++) begin : u_slot
      logic         state_clk;
      logic [255:0] state_next;
      logic [255:0] state_q;

      // state half
      chirk_clock_gate u_state_gate (
        .clk       (clk),
        .enable    (state_write[h][s]),
        .test_mode (test_mode),
        .gated_clk (state_clk)
      );

      assign state_next = state_load[h][s] ? buf_half
                        : (state_affine[h][s] ? affine_value : next_value);

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          state_q <= '0;
        end else begin
          state_q <= state_next;
        end
      end

      assign state_value[s] = state_q;

      // round key words of this set
      for (genvar w = 0; w < 4; w++) begin : u_word
        logic        key_clk;
        logic [63:0] key_q;

        chirk_clock_gate u_key_gate (
          .clk       (clk),
          .enable    (key_write[h][4 * s + w]),
          .test_mode (test_mode),
          .gated_clk (key_clk)
        );

        always_ff @(posedge key_clk or negedge rst_n) begin
          if (!rst_n) begin
            key_q <= '0;
          end else begin
            key_q <= rd_data[h];
          end
        end

        assign key_value[s][64 * w +: 64] = key_q;
      end
    end
  end

endmodule

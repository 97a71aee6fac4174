module chirk_lane_mult #(
  parameter int CPL = 2,
  parameter logic [7:0] CODE = chirk_pkg::CODE_A
) (
  input  logic                   iss_valid,
  input  logic                   iss_slot,
  input  logic [1:0]             iss_chain,
  input  logic [1:0]             iss_prod,
  input  logic [2*CPL-1:0][15:0] x,
  input  logic [2*CPL-1:0][15:0] xr,
  input  logic [2*CPL-1:0][15:0] x3,
  input  logic [2*CPL-1:0][15:0] xh,
  input  logic [7:0]             random,
  output logic [7:0]             p00,
  output logic [7:0]             p01,
  output logic [7:0]             p10,
  output logic [7:0]             p11
);

  localparam int CHAINS = 2 * CPL;

  function automatic logic [7:0] code_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int i = 0; i < exponent; i++) begin
      value = chirk_pkg::gf_mul(CODE, value);
    end
    return value;
  endfunction

  // columns of the bit matrix of a -> factor * a^(2^k)
  function automatic logic [7:0][7:0] power_map(input logic [7:0] factor, input int k);
    logic [7:0][7:0] columns;
    for (int i = 0; i < 8; i++) begin
      columns[i] = chirk_pkg::gf_mul(factor, chirk_pkg::gf_pow2k(8'(1 << i), k));
    end
    return columns;
  endfunction

  function automatic logic [7:0] apply_map(input logic [7:0][7:0] columns, input logic [7:0] a);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      result = result ^ (columns[i] & {8{a[i]}});
    end
    return result;
  endfunction

  // fused squarings, mask share scaled by L^(2^k - 1)
  localparam logic [7:0][7:0] SQUARE = power_map(8'h01, 1);
  localparam logic [7:0][7:0] FOURTH = power_map(8'h01, 2);
  localparam logic [7:0][7:0] SIXTEENTH = power_map(8'h01, 4);
  localparam logic [7:0][7:0] SQUARE_MASK = power_map(code_power(1), 1);
  localparam logic [7:0][7:0] FOURTH_MASK = power_map(code_power(3), 2);
  localparam logic [7:0][7:0] SIXTEENTH_MASK = power_map(code_power(15), 4);

  // the same mask shares times L, for p11
  localparam logic [7:0][7:0] SQUARE_MASK_CODED = power_map(code_power(2), 1);
  localparam logic [7:0][7:0] FOURTH_MASK_CODED = power_map(code_power(4), 2);
  localparam logic [7:0][7:0] CODED = power_map(CODE, 0);

  // fused squarings of every chain
  // they are placed ahead of the select, because the chain registers settle early in the cycle
  // and the issue control late
  logic [CHAINS-1:0][7:0] square0;
  logic [CHAINS-1:0][7:0] square1;
  logic [CHAINS-1:0][7:0] square1_coded;
  logic [CHAINS-1:0][7:0] fourth0;
  logic [CHAINS-1:0][7:0] fourth1;
  logic [CHAINS-1:0][7:0] fourth1_coded;
  logic [CHAINS-1:0][7:0] sixteenth0;
  logic [CHAINS-1:0][7:0] sixteenth1;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      square0[c] = apply_map(SQUARE, x[c][7:0]);
      square1[c] = apply_map(SQUARE_MASK, x[c][15:8]);
      square1_coded[c] = apply_map(SQUARE_MASK_CODED, x[c][15:8]);
      fourth0[c] = apply_map(FOURTH, x3[c][7:0]);
      fourth1[c] = apply_map(FOURTH_MASK, x3[c][15:8]);
      fourth1_coded[c] = apply_map(FOURTH_MASK_CODED, x3[c][15:8]);
      sixteenth0[c] = apply_map(SIXTEENTH, xh[c][7:0]);
      sixteenth1[c] = apply_map(SIXTEENTH_MASK, xh[c][15:8]);
    end
  end

  // operand select, one-hot over chain and source
  // the left operand comes only from X or X3 and the right one only from XR or XH (P3 and P4
  // take their factors in swapped order), so that a glitch of the select never shows one cross
  // product both shares of a sharing
  logic [CHAINS-1:0] chain_select;
  logic [CHAINS-1:0] left_x_select;
  logic [CHAINS-1:0] left_x3_select;
  logic [CHAINS-1:0] right_xr_select;
  logic [CHAINS-1:0] right_xh16_select;
  logic [CHAINS-1:0] right_xh_select;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      chain_select[c] = iss_valid && iss_slot == 1'(c / CPL) && iss_chain == 2'(c % CPL);
      left_x_select[c] = chain_select[c] && (iss_prod == 2'd0 || iss_prod == 2'd3);
      left_x3_select[c] = chain_select[c] && (iss_prod == 2'd1 || iss_prod == 2'd2);
      right_xr_select[c] = chain_select[c] && !iss_prod[1];
      right_xh16_select[c] = chain_select[c] && iss_prod == 2'd2;
      right_xh_select[c] = chain_select[c] && iss_prod == 2'd3;
    end
  end

  logic [7:0] left0;
  logic [7:0] left1;
  logic [7:0] left1_coded;
  logic [7:0] right0;
  logic [7:0] right1;

  always_comb begin
    left0 = '0;
    left1 = '0;
    left1_coded = '0;
    right0 = '0;
    right1 = '0;
    for (int c = 0; c < CHAINS; c++) begin
      left0 = left0 | (square0[c] & {8{left_x_select[c]}}) | (fourth0[c] & {8{left_x3_select[c]}});
      left1 = left1 | (square1[c] & {8{left_x_select[c]}}) | (fourth1[c] & {8{left_x3_select[c]}});
      left1_coded = left1_coded | (square1_coded[c] & {8{left_x_select[c]}})
                    | (fourth1_coded[c] & {8{left_x3_select[c]}});
      right0 = right0 | (xr[c][7:0] & {8{right_xr_select[c]}}) | (sixteenth0[c] & {8{right_xh16_select[c]}})
               | (xh[c][7:0] & {8{right_xh_select[c]}});
      right1 = right1 | (xr[c][15:8] & {8{right_xr_select[c]}}) | (sixteenth1[c] & {8{right_xh16_select[c]}})
               | (xh[c][15:8] & {8{right_xh_select[c]}});
    end
  end

  // masked products
  logic [7:0] product00;
  logic [7:0] product01;
  logic [7:0] product10;
  logic [7:0] product11;

  chirk_gf_mul u_mul00 (
    .a       (left0),
    .b       (right0),
    .product (product00)
  );

  chirk_gf_mul u_mul01 (
    .a       (left0),
    .b       (right1),
    .product (product01)
  );

  chirk_gf_mul u_mul10 (
    .a       (left1),
    .b       (right0),
    .product (product10)
  );

  chirk_gf_mul u_mul11 (
    .a       (left1_coded),
    .b       (right1),
    .product (product11)
  );

  assign p00 = product00 ^ apply_map(CODED, random);
  assign p01 = product01 ^ random;
  assign p10 = product10;
  assign p11 = product11;

endmodule

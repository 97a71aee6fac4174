package chirk_pkg;

  // codes of the two share sets
  localparam logic [7:0] CODE_A = 8'h02;
  localparam logic [7:0] CODE_B = 8'h03;
  localparam logic [7:0] CODE_A_INV = 8'h8d;
  localparam logic [7:0] CODE_B_INV = 8'hf6;

  // round length and chains per lane
  function automatic int chains_per_lane(input int lanes);
    return (16 + lanes - 1) / lanes;
  endfunction

  function automatic int round_cycles(input int lanes);
    return 8 * chains_per_lane(lanes) + 4;
  endfunction

  // multiply by x modulo 0x11b
  function automatic logic [7:0] gf_xtime(input logic [7:0] a);
    return {a[6:0], 1'b0} ^ (a[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [7:0] power;
    product = 8'h00;
    power = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ power;
      end
      power = gf_xtime(power);
    end
    return product;
  endfunction

  // x^(2^k), GF(2)-linear
  function automatic logic [7:0] gf_square(input logic [7:0] a);
    return gf_mul(a, a);
  endfunction

  function automatic logic [7:0] gf_pow2k(input logic [7:0] a, input int k);
    logic [7:0] value;
    value = a;
    for (int i = 0; i < k; i++) begin
      value = gf_square(value);
    end
    return value;
  endfunction

  // linear part of the S-box affine map
  function automatic logic [7:0] affine_linear(input logic [7:0] a);
    logic [7:0] result;
    for (int i = 0; i < 8; i++) begin
      result[i] = a[i] ^ a[(i + 4) % 8] ^ a[(i + 5) % 8] ^ a[(i + 6) % 8] ^ a[(i + 7) % 8];
    end
    return result;
  endfunction

  // affine map on share 0 of a set
  function automatic logic [7:0] affine_share0(input logic [7:0] a);
    return affine_linear(a) ^ 8'h63;
  endfunction

  // affine map on the mask share, L^-1 * A * L
  function automatic logic [7:0] affine_mask(input logic [7:0] a, input logic [7:0] code,
                                             input logic [7:0] code_inv);
    return gf_mul(code_inv, affine_linear(gf_mul(code, a)));
  endfunction

endpackage

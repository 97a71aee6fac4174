module chirk_gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  // reduced place of each partial product a[i] & b[j]
  function automatic logic [7:0][63:0] term_masks();
    logic [7:0][63:0] masks;
    logic [7:0] reduced;
    masks = '0;
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        reduced = chirk_pkg::gf_mul(8'(1 << i), 8'(1 << j));
        for (int n = 0; n < 8; n++) begin
          masks[n][8 * i + j] = reduced[n];
        end
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][63:0] TERM_MASKS = term_masks();

  logic [63:0] terms;

  // partial products
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        terms[8 * i + j] = a[i] & b[j];
      end
    end
  end

  // one flat parity per bit, so that the tree stays balanced (at most 26 terms)
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      product[n] = ^(terms & TERM_MASKS[n]);
    end
  end

endmodule

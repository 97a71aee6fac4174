module chirk_mixcolumns (
  input  logic [127:0] data_in,
  output logic [127:0] data_out
);

  import chirk_pkg::gf_xtime;

  for (genvar c = 0; c < 4; c++) begin : u_column
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
    logic [7:0] b3;

    assign b0 = data_in[32 * c +: 8];
    assign b1 = data_in[32 * c + 8 +: 8];
    assign b2 = data_in[32 * c + 16 +: 8];
    assign b3 = data_in[32 * c + 24 +: 8];

    assign data_out[32 * c +: 8] = gf_xtime(b0) ^ gf_xtime(b1) ^ b1 ^ b2 ^ b3;
    assign data_out[32 * c + 8 +: 8] = b0 ^ gf_xtime(b1) ^ gf_xtime(b2) ^ b2 ^ b3;
    assign data_out[32 * c + 16 +: 8] = b0 ^ b1 ^ gf_xtime(b2) ^ gf_xtime(b3) ^ b3;
    assign data_out[32 * c + 24 +: 8] = gf_xtime(b0) ^ b0 ^ b1 ^ b2 ^ gf_xtime(b3);
  end

endmodule

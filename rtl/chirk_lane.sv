module chirk_lane #(
  parameter int CPL = 2,
  parameter int INDEX = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 iss_valid_a,
  input  logic                 iss_slot_a,
  input  logic [1:0]           iss_chain_a,
  input  logic [1:0]           iss_prod_a,
  input  logic                 iss_valid_b,
  input  logic                 iss_slot_b,
  input  logic [1:0]           iss_chain_b,
  input  logic [1:0]           iss_prod_b,
  input  logic                 ld_valid_a,
  input  logic                 ld_slot_a,
  input  logic [CPL*16-1:0]    ld_x_a,
  input  logic                 ld_valid_b,
  input  logic                 ld_slot_b,
  input  logic [CPL*16-1:0]    ld_x_b,
  output logic [2*CPL*16-1:0]  sbox_a,
  output logic [2*CPL*16-1:0]  sbox_b,
  input  logic                 reseed_valid,
  input  logic [31:0]          reseed_data,
  output logic                 seeded,
  output logic                 mismatch
);

  localparam int CHAINS = 2 * CPL;

  typedef struct packed {
    logic       valid;
    logic       slot;
    logic [1:0] chain;
    logic [1:0] prod;
  } tag_t;

  // keystream bytes
  logic [32+8*CPL-1:0] keystream;
  logic [7:0]          random_a;
  logic [7:0]          random_b;
  logic [7:0]          refresh_v;
  logic [7:0]          refresh_w;
  logic [CPL-1:0][7:0] refresh_u;

  chirk_keystream #(
    .INDEX (INDEX),
    .WIDTH (32 + 8 * CPL)
  ) u_keystream (
    .clk          (clk),
    .rst_n        (rst_n),
    .reseed_valid (reseed_valid),
    .reseed_data  (reseed_data),
    .keystream    (keystream),
    .seeded       (seeded)
  );

  assign random_a = keystream[7:0];
  assign random_b = keystream[15:8];
  assign refresh_v = keystream[23:16];
  assign refresh_w = keystream[31:24];
  assign refresh_u = keystream[32 +: 8 * CPL];

  // tags and clock gates
  tag_t            issue_a;
  tag_t            issue_b;
  (* keep *) tag_t [3:1] tag_a;
  (* keep *) tag_t [3:1] tag_b;
  logic            enable_a;
  logic            enable_b;
  logic            clk_a;
  logic            clk_b;

  assign issue_a = iss_valid_a ? {1'b1, iss_slot_a, iss_chain_a, iss_prod_a} : '0;
  assign issue_b = iss_valid_b ? {1'b1, iss_slot_b, iss_chain_b, iss_prod_b} : '0;

  assign enable_a = iss_valid_a | ld_valid_a | tag_a[1].valid | tag_a[2].valid | tag_a[3].valid;
  assign enable_b = iss_valid_b | ld_valid_b | tag_b[1].valid | tag_b[2].valid | tag_b[3].valid;

  chirk_clock_gate u_gate_a (
    .clk       (clk),
    .enable    (enable_a),
    .test_mode (test_mode),
    .gated_clk (clk_a)
  );

  chirk_clock_gate u_gate_b (
    .clk       (clk),
    .enable    (enable_b),
    .test_mode (test_mode),
    .gated_clk (clk_b)
  );

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= '0;
    end else begin
      tag_a <= {tag_a[2:1], issue_a};
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      tag_b <= '0;
    end else begin
      tag_b <= {tag_b[2:1], issue_b};
    end
  end

  // set A and set B loads are compared too, since each half has its own load enable
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 1'b0;
    end else begin
      mismatch <= tag_a != tag_b || ld_valid_a != ld_valid_b || (ld_valid_a && ld_slot_a != ld_slot_b);
    end
  end

  // chain registers, {share 1, share 0} per chain
  logic [CHAINS-1:0][15:0] x_a;
  logic [CHAINS-1:0][15:0] xr_a;
  logic [CHAINS-1:0][15:0] x3_a;
  logic [CHAINS-1:0][15:0] xh_a;
  logic [CHAINS-1:0][15:0] x_b;
  logic [CHAINS-1:0][15:0] xr_b;
  logic [CHAINS-1:0][15:0] x3_b;
  logic [CHAINS-1:0][15:0] xh_b;

  assign sbox_a = xh_a;
  assign sbox_b = xh_b;

  // R1: masked products
  logic [7:0] p00_a;
  logic [7:0] p01_a;
  logic [7:0] p10_a;
  logic [7:0] p11_a;
  logic [7:0] p00_b;
  logic [7:0] p01_b;
  logic [7:0] p10_b;
  logic [7:0] p11_b;

  chirk_lane_mult #(
    .CPL  (CPL),
    .CODE (chirk_pkg::CODE_A)
  ) u_mult_a (
    .iss_valid (iss_valid_a),
    .iss_slot  (iss_slot_a),
    .iss_chain (iss_chain_a),
    .iss_prod  (iss_prod_a),
    .x         (x_a),
    .xr        (xr_a),
    .x3        (x3_a),
    .xh        (xh_a),
    .random    (random_a),
    .p00       (p00_a),
    .p01       (p01_a),
    .p10       (p10_a),
    .p11       (p11_a)
  );

  chirk_lane_mult #(
    .CPL  (CPL),
    .CODE (chirk_pkg::CODE_B)
  ) u_mult_b (
    .iss_valid (iss_valid_b),
    .iss_slot  (iss_slot_b),
    .iss_chain (iss_chain_b),
    .iss_prod  (iss_prod_b),
    .x         (x_b),
    .xr        (xr_b),
    .x3        (x3_b),
    .xh        (xh_b),
    .random    (random_b),
    .p00       (p00_b),
    .p01       (p01_b),
    .p10       (p10_b),
    .p11       (p11_b)
  );

  // pipeline registers
  // each register below closes one group of the masked multiply or the homogenization, and the
  // logic between two of them must combine no more, so synthesis is asked to keep them all
  (* keep *) logic [7:0] r1_p00_a;
  (* keep *) logic [7:0] r1_p01_a;
  (* keep *) logic [7:0] r1_p10_a;
  (* keep *) logic [7:0] r1_p11_a;
  (* keep *) logic [7:0] r2_z0_a;
  (* keep *) logic [7:0] r2_t_a;
  (* keep *) logic [7:0] r2_p11_a;
  (* keep *) logic [7:0] r3_z0_a;
  (* keep *) logic [7:0] r3_z1_a;
  (* keep *) logic [7:0] r1_p00_b;
  (* keep *) logic [7:0] r1_p01_b;
  (* keep *) logic [7:0] r1_p10_b;
  (* keep *) logic [7:0] r1_p11_b;
  (* keep *) logic [7:0] r2_z0_b;
  (* keep *) logic [7:0] r2_t_b;
  (* keep *) logic [7:0] r2_p11_b;
  (* keep *) logic [7:0] r3_z0_b;
  (* keep *) logic [7:0] r3_d_b;

  always_ff @(posedge clk_a) begin
    r1_p00_a <= p00_a;
    r1_p01_a <= p01_a;
    r1_p10_a <= p10_a;
    r1_p11_a <= p11_a;

    r2_z0_a <= r1_p00_a;
    r2_t_a <= r1_p01_a ^ r1_p10_a;
    r2_p11_a <= r1_p11_a;

    r3_z0_a <= r2_z0_a;
    r3_z1_a <= r2_t_a ^ r2_p11_a;
  end

  always_ff @(posedge clk_b) begin
    r1_p00_b <= p00_b;
    r1_p01_b <= p01_b;
    r1_p10_b <= p10_b;
    r1_p11_b <= p11_b;

    r2_z0_b <= r1_p00_b;
    r2_t_b <= r1_p01_b ^ r1_p10_b;
    r2_p11_b <= r1_p11_b;

    r3_z0_b <= r2_z0_b;
    r3_d_b <= r2_t_a ^ r2_p11_a ^ r2_t_b ^ r2_p11_b;
  end

  // R4: homogenized results, refreshed with v, and with w for XR
  logic [15:0] result_a;
  logic [15:0] result_w_a;
  logic [15:0] result_b;
  logic [15:0] result_w_b;

  assign result_a = {r3_z1_a ^ refresh_v, r3_z0_a ^ chirk_pkg::gf_mul(chirk_pkg::CODE_A, refresh_v)};
  assign result_w_a = {r3_z1_a ^ refresh_w, r3_z0_a ^ chirk_pkg::gf_mul(chirk_pkg::CODE_A, refresh_w)};
  assign result_b = {r3_z1_a ^ refresh_v, r3_z0_b ^ chirk_pkg::gf_mul(chirk_pkg::CODE_B, r3_d_b) ^ chirk_pkg::gf_mul(chirk_pkg::CODE_B, refresh_v)};
  assign result_w_b = {r3_z1_a ^ refresh_w, r3_z0_b ^ chirk_pkg::gf_mul(chirk_pkg::CODE_B, r3_d_b) ^ chirk_pkg::gf_mul(chirk_pkg::CODE_B, refresh_w)};

  // loaded x and x refreshed with u_j
  logic [CPL-1:0][15:0] load_x_a;
  logic [CPL-1:0][15:0] load_xr_a;
  logic [CPL-1:0][15:0] load_x_b;
  logic [CPL-1:0][15:0] load_xr_b;

  always_comb begin
    load_x_a = ld_x_a;
    load_x_b = ld_x_b;
    for (int j = 0; j < CPL; j++) begin
      load_xr_a[j] = load_x_a[j] ^ {refresh_u[j], chirk_pkg::gf_mul(chirk_pkg::CODE_A, refresh_u[j])};
      load_xr_b[j] = load_x_b[j] ^ {refresh_u[j], chirk_pkg::gf_mul(chirk_pkg::CODE_B, refresh_u[j])};
    end
  end

  // write enables
  logic [CHAINS-1:0] load_a;
  logic [CHAINS-1:0] write_a;
  logic [CHAINS-1:0] load_b;
  logic [CHAINS-1:0] write_b;

  always_comb begin
    for (int c = 0; c < CHAINS; c++) begin
      load_a[c] = ld_valid_a && ld_slot_a == 1'(c / CPL);
      load_b[c] = ld_valid_b && ld_slot_b == 1'(c / CPL);
      write_a[c] = tag_a[3].valid && tag_a[3].slot == 1'(c / CPL) && tag_a[3].chain == 2'(c % CPL);
      write_b[c] = tag_b[3].valid && tag_b[3].slot == 1'(c / CPL) && tag_b[3].chain == 2'(c % CPL);
    end
  end

  // P1 writes X3 and XR, P2 to P4 write XH
  always_ff @(posedge clk_a) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (write_a[c] && tag_a[3].prod == 2'd0) begin
        x3_a[c] <= result_a;
        xr_a[c] <= result_w_a;
      end
      if (write_a[c] && tag_a[3].prod != 2'd0) begin
        xh_a[c] <= result_a;
      end
      if (load_a[c]) begin
        x_a[c] <= load_x_a[c % CPL];
        xr_a[c] <= load_xr_a[c % CPL];
      end
    end
  end

  always_ff @(posedge clk_b) begin
    for (int c = 0; c < CHAINS; c++) begin
      if (write_b[c] && tag_b[3].prod == 2'd0) begin
        x3_b[c] <= result_b;
        xr_b[c] <= result_w_b;
      end
      if (write_b[c] && tag_b[3].prod != 2'd0) begin
        xh_b[c] <= result_b;
      end
      if (load_b[c]) begin
        x_b[c] <= load_x_b[c % CPL];
        xr_b[c] <= load_xr_b[c % CPL];
      end
    end
  end

endmodule

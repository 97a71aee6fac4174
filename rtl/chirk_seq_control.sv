module chirk_seq_control #(
  parameter int LANES = 8,
  parameter int SET = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  blk_pending,
  input  logic [4:0]            blk_tag,
  input  logic                  blk_nokey,
  input  logic                  blk_bound,
  input  logic                  last_taken,

  output logic                  parity,
  output logic [1:0]            busy,
  output logic [1:0][3:0]       round,
  output logic [1:0][5:0]       phase,
  output logic [1:0][4:0]       tag,
  output logic [1:0]            nokey,
  output logic [1:0]            bound,
  output logic                  window,
  output logic                  window_delay,
  output logic [1:0]            load_ready,
  output logic [1:0]            load,

  output logic [LANES-1:0]      iss_valid,
  output logic [LANES-1:0]      iss_slot,
  output logic [LANES-1:0][1:0] iss_chain,
  output logic [LANES-1:0][1:0] iss_prod,

  output logic                  rd_req,
  output logic [3:0]            rd_bank,
  output logic [7:0]            rd_addr,
  output logic [7:0]            key_write,

  output logic [1:0]            state_write,
  output logic [1:0]            state_affine,
  output logic [1:0]            state_mix,
  output logic                  sbox_slot,
  output logic                  mix_slot,
  output logic [15:0]           mix_select,
  output logic                  capture
);

  import chirk_pkg::*;

  localparam int CPL = chains_per_lane(LANES);
  localparam int ROUND = round_cycles(LANES);
  localparam int LAST_ISSUE = 8 * CPL - 2;
  localparam int FIRST_READ = 8 * SET;
  localparam int FIRST_WRITE = FIRST_READ + 4;

  logic [1:0]      wrap;
  logic [1:0]      finish;
  logic [1:0]      free;
  logic [1:0]      busy_next;
  logic [1:0][3:0] round_next;
  logic [1:0][5:0] phase_next;
  logic [1:0][4:0] tag_next;
  logic [1:0]      nokey_next;
  logic [1:0]      bound_next;

  logic            issue_slot;
  logic            issue_busy;
  logic [3:0]      issue_round;
  logic [5:0]      issue_phase;
  logic [4:0]      issue_tag;
  logic            issue_step;
  logic [4:0]      issue_index;
  logic [5:0]      read_offset;
  logic [2:0]      read_word;

  logic            iss_valid_next;
  logic [1:0]      iss_chain_next;
  logic [1:0]      iss_prod_next;
  logic            rd_req_next;
  logic [7:0]      key_write_next;
  logic [1:0]      affine_next;
  logic [1:0]      last_next;
  logic [1:0]      leave_next;
  logic [1:0]      mix_next;
  logic            capture_next;
  logic            window_next;
  logic [1:0]      write_q;

  // slot counters
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      wrap[s] = phase[s] == 6'(ROUND - 1);
      finish[s] = busy[s] & wrap[s] & (round[s] == 4'd10);
      free[s] = ~busy[s] | ((round[s] == 4'd10) & (phase[s] >= 6'(ROUND - 4)));
      load[s] = last_taken & load_ready[s];
      busy_next[s] = load[s] | (busy[s] & ~finish[s]);
      if (load[s]) begin
        phase_next[s] = 6'd0;
        round_next[s] = 4'd1;
        tag_next[s] = blk_tag;
        nokey_next[s] = blk_nokey;
        bound_next[s] = blk_bound;
      end else begin
        phase_next[s] = (busy[s] & ~wrap[s]) ? phase[s] + 6'd1 : 6'd0;
        round_next[s] = !busy_next[s] ? 4'd0 : (wrap[s] ? round[s] + 4'd1 : round[s]);
        tag_next[s] = tag[s];
        nokey_next[s] = nokey[s];
        bound_next[s] = bound[s];
      end
    end
  end

  // slot that issues in the next cycle
  assign issue_slot = ~parity;
  assign issue_busy = busy_next[issue_slot];
  assign issue_round = round_next[issue_slot];
  assign issue_phase = phase_next[issue_slot];
  assign issue_tag = tag_next[issue_slot];
  assign issue_step = issue_busy & ~issue_phase[0];
  assign issue_index = issue_phase[5:1];

  // lane issue
  assign iss_valid_next = issue_step & (issue_phase <= 6'(LAST_ISSUE));
  assign iss_chain_next = 2'(issue_index % 5'(CPL));
  assign iss_prod_next = 2'(issue_index / 5'(CPL));

  // round key reads and their return four cycles later
  assign read_offset = issue_phase - 6'(FIRST_READ);
  assign read_word = 3'(4 * SET) + 3'(read_offset[5:1]);
  assign rd_req_next = issue_step & (read_offset < 6'd7);

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 4; w++) begin
        key_write_next[4 * s + w] = issue_step & (issue_slot == 1'(s))
                                  & (issue_phase == 6'(FIRST_WRITE + 2 * w));
      end
    end
  end

  // linear layer steps
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      affine_next[s] = busy_next[s] & (phase_next[s] == 6'(ROUND - 2));
      last_next[s] = busy_next[s] & (phase_next[s] == 6'(ROUND - 1));
      mix_next[s] = last_next[s] & (round_next[s] != 4'd10);
      leave_next[s] = last_next[s] & (round_next[s] == 4'd10);
    end
  end

  assign capture_next = |leave_next;

  // The window raised for the next cycle offers the slot of this cycle's parity, so that the slot
  // loads two cycles after the window and starts round 1 at its own parity. No window follows
  // another, and a slot is not offered again until the beat of its last window is known to be
  // taken or not.
  assign window_next = blk_pending & ~window & ~window_delay & free[parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= 1'b0;
      busy <= '0;
      round <= '0;
      phase <= '0;
      tag <= '0;
      nokey <= '0;
      bound <= '0;
      window <= 1'b0;
      window_delay <= 1'b0;
      load_ready <= '0;
      iss_valid <= '0;
      iss_slot <= '0;
      iss_chain <= '0;
      iss_prod <= '0;
      rd_req <= 1'b0;
      rd_bank <= '0;
      rd_addr <= '0;
      key_write <= '0;
      write_q <= '0;
      state_affine <= '0;
      state_mix <= '0;
      sbox_slot <= 1'b0;
      mix_slot <= 1'b0;
      mix_select <= '0;
      capture <= 1'b0;
    end else begin
      parity <= ~parity;
      busy <= busy_next;
      round <= round_next;
      phase <= phase_next;
      tag <= tag_next;
      nokey <= nokey_next;
      bound <= bound_next;
      window <= window_next;
      window_delay <= window;
      load_ready[0] <= window_delay & ~parity;
      load_ready[1] <= window_delay & parity;
      iss_valid <= {LANES{iss_valid_next}};
      iss_slot <= {LANES{issue_slot}};
      iss_chain <= {LANES{iss_chain_next}};
      iss_prod <= {LANES{iss_prod_next}};
      rd_req <= rd_req_next;
      rd_bank <= issue_round;
      rd_addr <= {issue_tag, read_word};
      key_write <= key_write_next;
      write_q <= affine_next | mix_next;
      state_affine <= affine_next;
      state_mix <= mix_next;
      sbox_slot <= issue_slot;
      mix_slot <= parity;
      mix_select <= {16{parity}};
      capture <= capture_next;
    end
  end

  assign state_write = write_q | load;

endmodule

`timescale 1ns/1ps

// One-cycle faults in the control registers of the RTL. The stimulus and the printed lines are in
// fault_bench.svh; this bench adds the design and flips a register of targets.sv in place.
module chirk_fault_tb;

  `include "fault_bench.svh"

  chirk_aes #(
    .LANES (LANES)
  ) dut (.*);

  `include "targets.sv"

  // A gate's latch is flipped across the edge that ends the cycle, so exactly that edge's pulse
  // is added or dropped. The latch opens again at the falling edge and takes the real enable.
  initial begin : inject
    wait_for_point();
    target_force(target, flip_bit);
    if (target_gate(target)) begin
      #0.4ns;
    end else begin
      #(CORE_PERIOD - 0.4ns);
    end
    target_release(target);
  end

  initial begin : report_point
    bit early;
    wait (target >= 0);
    early = point == "input";
    wait (taken_last[0] >= 0 || (early && taken_first[0] >= 0));
    while (cycle < point_cycle()) begin
      @(negedge core_clk);
    end
    $display("INJECT %0d %s %0d busy=%b round=%0d,%0d phase=%0d,%0d", cycle, target_name(target), flip_bit,
             dut.u_seq.u_control_a.busy, dut.u_seq.u_control_a.round[0], dut.u_seq.u_control_a.round[1],
             dut.u_seq.u_control_a.phase[0], dut.u_seq.u_control_a.phase[1]);
  end

  initial begin : main
    read_settings();
    for (int i = 0; i <= TARGET_COUNT; i++) begin
      if (target_bits(i) != target_width(i)) begin
        $fatal(1, "target %s has %0d bits, the list says %0d", target_name(i), target_bits(i), target_width(i));
      end
    end
    if (target >= 0 && (target > TARGET_COUNT || flip_bit < 0 || flip_bit >= target_width(target))) begin
      $fatal(1, "no bit %0d of target %0d", flip_bit, target);
    end
    check_vectors();
    stimulus();
  end

endmodule

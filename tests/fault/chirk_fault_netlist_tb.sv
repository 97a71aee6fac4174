`timescale 1ns/1ps

// The same faults in the final netlist. The stimulus and the printed lines are in
// fault_bench.svh; this bench adds the netlist and forces a node of netlist_targets.svh, which the
// campaign writes for each build.
module chirk_fault_netlist_tb;

  `include "fault_bench.svh"

  chirk_aes dut (.*);

  `include "netlist_targets.svh"

  // A flip-flop's node is forced from just after the edge that starts the cycle until the cell's
  // own clock next rises or its reset falls, and a gate's latch from just before the edge that ends
  // the cycle until its clock falls. See netlist_targets.svh.
  initial begin : inject
    int at;
    wait (target >= 0);
    if (point == "input") begin
      wait (taken_first[0] >= 0);
    end else begin
      wait (taken_last[0] >= 0);
    end
    at = point_cycle();
    while (cycle < at - 1) begin
      @(negedge core_clk);
    end
    if (target_gate(target)) begin
      @(negedge core_clk);
      #(CORE_PERIOD / 2 - 0.2ns);
    end else begin
      @(posedge core_clk);
      #0.2ns;
    end
    target_flip(target, flip_bit);
  end

  initial begin : main
    read_settings();
    if (target >= 0 && (target > TARGET_COUNT || !target_present(target, flip_bit))) begin
      $fatal(1, "no bit %0d of target %0d in the netlist", flip_bit, target);
    end
    check_vectors();
    stimulus();
  end

endmodule

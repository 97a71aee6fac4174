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
    wait_for_point();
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

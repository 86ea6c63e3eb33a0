// ============================================================================
// branch_tb.sv   Stuck input pin seen by its own cell only
// ============================================================================

`timescale 1ns/1ps

module branch_tb;

  logic a;
  wire  y1;
  wire  y2;
  int   wrong = 0;

  branch_top dut (.a(a), .y1(y1), .y2(y2));

`ifdef FAULT_INJECTION
  `include "fault_force.svh"
`endif

  initial begin
    for (int value = 0; value < 2; value++) begin
      a = value[0];
      #1;
      if (y1 !== 1'b1 || y2 !== a)
        wrong++;
    end
    $display("BRANCH RESULT %0d wrong", wrong);
    $finish;
  end

endmodule

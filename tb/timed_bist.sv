// ============================================================================
// timed_bist.sv   Probes beside the testbench in timed BIST runs
// ============================================================================

`timescale 1ns/1ps

module timed_bist;

  realtime clock_time;
  int      probes;

  `include "timed_bench.svh"

  initial
    hold_scan_inputs();

  // First release of the chip reset
  initial begin
    @(negedge efmd_tb.rst_n);
    @(posedge efmd_tb.rst_n);
    $display("SDF RESET released at %0.3f ns", $realtime);
  end

  // The scan data pins of the chain heads are held low, which only a run
  // with scan_en low may do
  always @(efmd_tb.scan_en)
    if (efmd_tb.scan_en !== 1'b0 && $realtime > 0.0)
      $error("SDF FAIL: scan_en is %b while the scan data pins are held", efmd_tb.scan_en);

  // Read delay of one SRAM
  always @(posedge `TIMED_SRAM_CLK)
    clock_time = $realtime;

  always @(`TIMED_SRAM_DOUT)
    if (probes < 4 && clock_time > 0.0 && !$isunknown(`TIMED_SRAM_DOUT)) begin
      probes++;
      $display("SDF PROBE A_DOUT[0] %b at %0.3f ns, %0.3f ns after A_CLK", `TIMED_SRAM_DOUT, $realtime,
               $realtime - clock_time);
    end

endmodule

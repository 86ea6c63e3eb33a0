// ============================================================================
// timed_outputs.sv   Output settling at the strobes of a timed scan run
// ============================================================================

`timescale 1ns/1ps

// Second top beside a scan bench whose tester cycle starts at time 0. Give
// the bench's instance name as TIMED_BENCH (scan_shift_tb or scan_pattern_tb).
`ifndef TIMED_BENCH
  `define TIMED_BENCH scan_pattern_tb
`endif

module timed_outputs;

  localparam realtime PERIOD_NS = 40;
  localparam realtime STROBE_NS = 20;

  wire [18:0] outputs = {`TIMED_BENCH.ho_data, `TIMED_BENCH.ho_valid, `TIMED_BENCH.ho_start, `TIMED_BENCH.ho_clk};
  wire        pulse   = `TIMED_BENCH.clk | `TIMED_BENCH.fe_clk | `TIMED_BENCH.hc_clk;

  realtime last_change    = 0;
  realtime last_rise      = -1;
  realtime worst_margin   = PERIOD_NS;
  realtime worst_strobe   = 0;
  realtime latest_data    = 0;
  realtime earliest_data  = PERIOD_NS;
  int      strobes        = 0;

  // Output changes and the delay of ho_data behind the last rising clock
  always @(outputs)
    last_change = $realtime;

  always @(posedge pulse)
    last_rise = $realtime;

  always @(`TIMED_BENCH.ho_data)
    if (last_rise >= 0 && !$isunknown(`TIMED_BENCH.ho_data)) begin
      if ($realtime - last_rise > latest_data)
        latest_data = $realtime - last_rise;
      if ($realtime - last_rise < earliest_data)
        earliest_data = $realtime - last_rise;
    end

  // Time from the last output change to each strobe after the first clock
  initial begin
    #(STROBE_NS);
    forever begin
      if (last_rise >= 0)
        strobes++;
      if (last_rise >= 0 && $realtime - last_change < worst_margin) begin
        worst_margin = $realtime - last_change;
        worst_strobe = $realtime;
      end
      #(PERIOD_NS);
    end
  end

  final
    $display("OUTPUT TIMING %0d strobes settled %.3f ns at least (strobe at %.3f ns) ho_data %.3f to %.3f ns after a rising clock",
             strobes, worst_margin, worst_strobe, earliest_data, latest_data);

endmodule

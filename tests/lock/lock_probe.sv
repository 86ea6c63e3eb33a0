// ============================================================================
// lock_probe.sv   Wobble symbol decisions after a decode path release
// ============================================================================

`timescale 1ns/1ps

module lock_probe;

  import efmd_tb_pkg::*;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        test_mode;
  logic        fe_clk;
  logic [7:0]  fe_bits;
  logic [7:0]  fe_wob;
  logic        fe_lpp;
  logic        hc_clk;
  logic        hc_rst_n;
  logic        hc_valid;
  logic [3:0]  hc_data;
  wire         ho_clk;
  wire         ho_valid;
  wire         ho_start;
  wire  [15:0] ho_data;

  efmd_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (1'b0),
    .fe_clk    (fe_clk),
    .fe_bits   (fe_bits),
    .fe_wob    (fe_wob),
    .fe_lpp    (fe_lpp),
    .hc_clk    (hc_clk),
    .hc_rst_n  (hc_rst_n),
    .hc_valid  (hc_valid),
    .hc_data   (hc_data),
    .ho_clk    (ho_clk),
    .ho_valid  (ho_valid),
    .ho_start  (ho_start),
    .ho_data   (ho_data)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam realtime FE_PHASE       = 3.3;
  localparam realtime HC_PERIOD      = 40.0;
  localparam realtime HC_PHASE       = 7.1;
  localparam realtime FE_DRIVE_DELAY = 4.0;
  localparam realtime HC_DRIVE_DELAY = 10.0;
  localparam realtime RESET_LENGTH   = 100.0;
  localparam int      TAKEN_LOGGED   = 32;
  localparam int      SAMPLE_DEPTH   = 1 << 16;
  localparam int      COMMAND_DEPTH  = 64;

  realtime core_period;
  realtime fe_period;
  realtime settle_time;
  string   stimulus_path;
  string   command_path;

  initial begin : settings
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 9.433;
    if (!$value$plusargs("fe_period_ns=%f", fe_period))
      fe_period = 19.1;
    if (!$value$plusargs("settle_ns=%f", settle_time))
      settle_time = 2000.0;
    if (!$value$plusargs("stimulus=%s", stimulus_path))
      $fatal(1, "lock_probe: +stimulus=FILE missing");
    if (!$value$plusargs("commands=%s", command_path))
      command_path = "";
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Edges are placed at absolute times, so long runs do not drift
  initial begin : core_clock
    longint edge_number;
    clk = 1'b0;
    wait (core_period > 0.0);
    edge_number = 0;
    forever begin
      edge_number++;
      #(edge_number * core_period / 2.0 - $realtime);
      clk = ~clk;
    end
  end

  initial begin : fe_clock
    longint edge_number;
    fe_clk = 1'b0;
    wait (fe_period > 0.0);
    edge_number = 0;
    forever begin
      edge_number++;
      #(FE_PHASE + edge_number * fe_period / 2.0 - $realtime);
      fe_clk = ~fe_clk;
    end
  end

  initial begin : hc_clock
    hc_clk = 1'b0;
    #(HC_PHASE);
    forever begin
      #(HC_PERIOD / 2.0);
      hc_clk = ~hc_clk;
    end
  end

  // ==========================================================================
  // Wobble stream
  // ==========================================================================

  // One entry per fe_clk word, {lpp, wob[7:0]}, after an entry count
  logic [15:0] samples [0:SAMPLE_DEPTH-1];
  int          sample_count;
  int          sample_next;
  bit          stream_done;

  initial begin : load_stream
    foreach (samples[i])
      samples[i] = '1;
    $readmemh(stimulus_path, samples);
    sample_count = int'(samples[0]);
    if (sample_count <= 0 || sample_count >= SAMPLE_DEPTH)
      $fatal(1, "lock_probe: %s has no valid entry count", stimulus_path);
  end

  // Sample n is driven after one fe_clk edge and captured by the pad flops at the next.
  // The channel bits carry the low byte of n, which the wobble channel ignores, so
  // that the probe can tell which words the core takes after a release.
  always @(posedge fe_clk) begin
    #(FE_DRIVE_DELAY);
    if (sample_next < sample_count) begin
      {fe_lpp, fe_wob} = samples[sample_next + 1][8:0];
      fe_bits = sample_next[7:0];
      if (sample_next == 0)
        $display("stream %0.3f", $realtime - FE_DRIVE_DELAY + fe_period);
      sample_next++;
    end
    else begin
      {fe_lpp, fe_wob, fe_bits} = '0;
      stream_done = 1'b1;
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================

  logic [23:0] packets [0:COMMAND_DEPTH-1];
  int          packet_count;

  task automatic send_packet(logic [23:0] packet);
    @(posedge hc_clk);
    #(HC_DRIVE_DELAY);
    hc_valid = 1'b1;
    for (int n = 0; n < CMD_NIBBLES; n++) begin
      hc_data = packet[23 - 4 * n -: 4];
      @(posedge hc_clk);
      #(HC_DRIVE_DELAY);
    end
    hc_valid = 1'b0;
    hc_data  = 4'h0;
    repeat (CMD_MIN_SPACING - CMD_NIBBLES - 1)
      @(posedge hc_clk);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : run
    test_mode = 1'b1;
    rst_n     = 1'b1;
    hc_rst_n  = 1'b1;
    hc_valid  = 1'b0;
    hc_data   = 4'h0;
    {fe_lpp, fe_wob, fe_bits} = '0;

    packet_count = 0;
    if (command_path != "") begin
      foreach (packets[i])
        packets[i] = '1;
      $readmemh(command_path, packets);
      packet_count = int'(packets[0]);
      if (packet_count < 0 || packet_count >= COMMAND_DEPTH)
        $fatal(1, "lock_probe: %s has no valid entry count", command_path);
    end

    // test_mode starts high, so every derived reset falls with rst_n through its bypass
    #1;
    rst_n    = 1'b0;
    hc_rst_n = 1'b0;
    #1;
    test_mode = 1'b0;
    #(RESET_LENGTH - 1.0);
    rst_n    = 1'b1;
    hc_rst_n = 1'b1;
    $display("rst_n %0.3f", $realtime);

    #(settle_time);
    for (int k = 1; k <= packet_count; k++)
      send_packet(packets[k]);

    wait (stream_done);
    $display("done %0.3f", $realtime);
    $finish;
  end

  // ==========================================================================
  // Probes
  // ==========================================================================

  // Values are read at the falling clk edge and dated to the rising edge that set them
  logic decode_run;
  logic minus_r_selected;
  logic symbol_seen;
  int   taken;

  always @(negedge clk) begin
    if (dut.u_core.decode_rst_n && !decode_run) begin
      $display("release %0.3f", $realtime - core_period / 2.0);
      taken = 0;
    end
    decode_run = dut.u_core.decode_rst_n;

    if (dut.u_core.disc_minus_r && !minus_r_selected)
      $display("minus_r %0.3f", $realtime - core_period / 2.0);
    minus_r_selected = dut.u_core.disc_minus_r;

    if (dut.u_core.fifo_overflow)
      $display("overflow %0.3f", $realtime - core_period / 2.0);

    // Symbols as the word assembler takes them, with the count of samples taken before
    // each and the wobble history that the decoders hold after it
    if (dut.u_core.u_wob.u_checker.symbol_valid && dut.u_core.u_wob.u_checker.symbol_locked && !symbol_seen)
      $display("symbol %0.3f %0d %0d %0d %0d %0d", $realtime - core_period / 2.0, taken,
               dut.u_core.u_wob.u_checker.symbol_sync, dut.u_core.u_wob.u_checker.symbol_bit,
               dut.u_core.u_wob.u_adip.history[7:0], dut.u_core.u_wob.u_prepit.history);

    if (decode_run && dut.u_core.u_wob.step_a) begin
      if (taken < TAKEN_LOGGED)
        $display("taken %0d %0d %0d %0d", taken, {dut.u_core.u_fe.nibble, dut.u_core.u_fe.low_nibble},
                 dut.u_core.u_wob.wob_sample, dut.u_core.u_wob.lpp);
      taken++;
    end

    symbol_seen = dut.u_core.u_wob.u_checker.symbol_valid;
  end

endmodule

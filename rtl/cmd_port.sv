// ============================================================================
// cmd_port.sv   Host command input and configuration registers
// ============================================================================

module cmd_port (
  input  logic              clk_hc,
  input  logic              rst_hc_n,
  input  logic              hc_valid,
  input  logic [3:0]        hc_data,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  output logic [1:0]        tolerance,
  output logic              disc_minus_r,
  output logic              pause,
  output logic [23:0]       nco_freq,
  output logic [3:0]        kp_shift,
  output logic [3:0]        ki_shift,
  output logic [11:0][11:0] fir_coef,
  output logic              decode_soft_req,
  output logic              host_soft_req,
  output logic              status_req,
  output logic              bist_start,
  output logic              good_cmd,
  output logic              bad_cmd,
  output logic              cmd_dropped
);

  logic [23:0] packet;
  logic        req;
  logic        ack;
  logic        drop_req;
  logic        drop_ack;

  cmd_receiver u_receiver (
    .clk_hc     (clk_hc),
    .rst_hc_n   (rst_hc_n),
    .hc_valid   (hc_valid),
    .hc_data    (hc_data),
    .core_rst_n (rst_n),
    .test_en    (test_en),
    .packet     (packet),
    .req        (req),
    .ack        (ack),
    .drop_req   (drop_req),
    .drop_ack   (drop_ack)
  );

  config_regs u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .packet          (packet),
    .req             (req),
    .ack             (ack),
    .drop_req        (drop_req),
    .drop_ack        (drop_ack),
    .tolerance       (tolerance),
    .disc_minus_r    (disc_minus_r),
    .pause           (pause),
    .nco_freq        (nco_freq),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .fir_coef        (fir_coef),
    .decode_soft_req (decode_soft_req),
    .host_soft_req   (host_soft_req),
    .status_req      (status_req),
    .bist_start      (bist_start),
    .good_cmd        (good_cmd),
    .bad_cmd         (bad_cmd),
    .cmd_dropped     (cmd_dropped)
  );

endmodule

// ============================================================================
// wobble_channel.sv   Wobble address channel for +R ADIP and -R pre-pits
// ============================================================================

module wobble_channel
  import efmd_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               step,
  input  logic               sample_valid,
  input  logic signed [7:0]  wob_sample,
  input  logic               lpp,
  input  logic               disc_minus_r,
  input  logic [23:0]        nco_freq,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  input  logic [11:0][11:0]  fir_coef,
  output logic               addr_event,
  output logic [23:0]        address,
  output logic [7:0]         aux,
  output logic [7:0]         aflags
);

  // ==========================================================================
  // Step phases
  // ==========================================================================

  // Every register is written on one step kind only: step A carries the new
  // sample, step B follows it in the next cycle. Configuration inputs are
  // read on step A only, so a write acts from the next sample on.
  logic step_a;
  logic step_b;

  assign step_a = step & sample_valid;
  assign step_b = step & ~sample_valid;

  logic [3:0] kp_hold;
  logic [3:0] ki_hold;
  logic       minus_r_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_hold      <= '0;
      ki_hold      <= '0;
      minus_r_hold <= 1'b0;
    end else if (step_a) begin
      kp_hold      <= kp_shift;
      ki_hold      <= ki_shift;
      minus_r_hold <= disc_minus_r;
    end
  end

  // ==========================================================================
  // Band-pass filter
  // ==========================================================================

  logic signed [11:0] filtered;
  logic               filtered_pit;

  wobble_fir #(
    .TAPS (FIR_TAPS)
  ) u_fir (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .step_a    (step_a),
    .step_b    (step_b),
    .sample_in (wob_sample),
    .pit_in    (lpp),
    .coef      (fir_coef),
    .y         (filtered),
    .y_pit     (filtered_pit)
  );

  // ==========================================================================
  // Phase-locked loop
  // ==========================================================================

  logic               wobble_done;
  logic signed [15:0] wobble_sum;
  logic               wobble_pit;

  wobble_pll u_pll (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (test_en),
    .step_a      (step_a),
    .step_b      (step_b),
    .y           (filtered),
    .y_pit       (filtered_pit),
    .nco_freq    (nco_freq),
    .kp_shift    (kp_hold),
    .ki_shift    (ki_hold),
    .wobble_done (wobble_done),
    .wobble_sum  (wobble_sum),
    .wobble_pit  (wobble_pit)
  );

  // ==========================================================================
  // Symbol decoders
  // ==========================================================================

  logic plus_valid;
  logic plus_sync;
  logic plus_bit;
  logic plus_locked;
  logic minus_valid;
  logic minus_sync;
  logic minus_bit;
  logic minus_locked;

  adip_demodulator u_adip (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .step_b       (step_b),
    .enable       (~minus_r_hold),
    .wobble_done  (wobble_done),
    .wobble_sum   (wobble_sum),
    .symbol_valid (plus_valid),
    .symbol_sync  (plus_sync),
    .symbol_bit   (plus_bit),
    .locked       (plus_locked)
  );

  prepit_decoder u_prepit (
    .clk          (clk),
    .rst_n        (rst_n),
    .step_b       (step_b),
    .enable       (minus_r_hold),
    .wobble_done  (wobble_done),
    .wobble_pit   (wobble_pit),
    .symbol_valid (minus_valid),
    .symbol_sync  (minus_sync),
    .symbol_bit   (minus_bit),
    .locked       (minus_locked)
  );

  // ==========================================================================
  // Address words
  // ==========================================================================

  address_checker u_checker (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .step_a        (step_a),
    .step_b        (step_b),
    .symbol_valid  (minus_r_hold ? minus_valid : plus_valid),
    .symbol_sync   (minus_r_hold ? minus_sync : plus_sync),
    .symbol_bit    (minus_r_hold ? minus_bit : plus_bit),
    .symbol_locked (minus_r_hold ? minus_locked : plus_locked),
    .minus_r       (minus_r_hold),
    .addr_event    (addr_event),
    .address       (address),
    .aux           (aux),
    .aflags        (aflags)
  );

endmodule

// ============================================================================
// clock_reset.sv   Clock divider, test clock mux and reset generation
// ============================================================================

module clock_reset (
  input  logic clk,
  input  logic clk_fe,
  input  logic clk_hc,
  input  logic rst_n,
  input  logic hc_rst_n,
  input  logic test_mode,
  input  logic decode_soft,
  input  logic host_soft,
  output logic clk_div,
  output logic ho_clk,
  output logic div_phase,
  output logic rst_core_n,
  output logic rst_fe_n,
  output logic rst_hc_n,
  output logic rst_div_n,
  output logic decode_rst_n,
  output logic host_rst_n
);

  // ==========================================================================
  // Domain reset synchronizers
  // ==========================================================================

  logic hc_reset_in_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  reset_sync u_rst_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_n)
  );

  // hc_rst_n is ignored in test mode so that the command domain follows rst_n alone
  assign hc_reset_in_n = rst_n & (hc_rst_n | test_mode);

  reset_sync u_rst_hc (
    .clk       (clk_hc),
    .rst_in_n  (hc_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_hc_n)
  );

  // ==========================================================================
  // Divider and test clock mux
  // ==========================================================================

  logic divider;
  logic phase;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divider <= 1'b0;
    end else begin
      divider <= ~divider;
    end
  end

  // Separate copy of the divider state for logic, so the clock net drives no data pins
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      phase <= 1'b1;
    end else begin
      phase <= ~phase;
    end
  end

  assign div_phase = phase;

  clock_mux u_div_mux (
    .clk0    (divider),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (clk_div)
  );

  // The layout drives the ho_clk pad from the mux output through its own buffer, ahead of the clk_div tree
  assign ho_clk = clk_div;

  // Output stage reset, released on a clk edge halfway between two rising clk_div edges.
  // clk_div is derived from clk, so the release is a timed path and needs no synchronizer on clk_div.
  logic div_run;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      div_run <= 1'b0;
    end else if (!phase) begin
      div_run <= 1'b1;
    end
  end

  reset_mux u_div_bypass (
    .run_n     (div_run),
    .bypass_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_div_n)
  );

  // ==========================================================================
  // Soft resets
  // ==========================================================================

  logic decode_run;
  logic host_run;

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      decode_run <= 1'b0;
      host_run   <= 1'b0;
    end else begin
      decode_run <= ~decode_soft;
      host_run   <= ~host_soft;
    end
  end

  // Test mode takes the registers out of the reset path and so forces the soft resets off
  reset_mux u_decode_bypass (
    .run_n     (decode_run),
    .bypass_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (decode_rst_n)
  );

  reset_mux u_host_bypass (
    .run_n     (host_run),
    .bypass_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (host_rst_n)
  );

endmodule

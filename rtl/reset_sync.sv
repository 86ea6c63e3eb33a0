// ============================================================================
// reset_sync.sv   Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic released;

  // Asynchronous assertion, release after two clock edges
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // In test mode the raw reset passes, so scan shift through these flops cannot reset the domain
  reset_mux u_bypass (
    .run_n     (released),
    .bypass_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

endmodule

// ============================================================================
// reset_mux.sv   Test-mode reset bypass on the kit cell
// ============================================================================

module reset_mux (
  input  logic run_n,
  input  logic bypass_n,
  input  logic test_mode,
  output logic rst_out_n
);

  sg13g2_mux2_1 u_cell (
    .A0 (run_n),
    .A1 (bypass_n),
    .S  (test_mode),
    .X  (rst_out_n)
  );

endmodule

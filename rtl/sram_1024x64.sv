// ============================================================================
// sram_1024x64.sv   Wrapper of the 1024x64 single-port SRAM macro
// ============================================================================

module sram_1024x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] dout
);

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // ==========================================================================
  // Port switch checks
  // ==========================================================================

  logic quiet;

  assign quiet = !men && !bist_men;

  // The reset input serves the checks alone: before the first reset the
  // enables may hold any value
  ports_exclusive : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $isunknown({men, bist_men}) || !(men && bist_men));

  // The macro allows no access one cycle before and after A_BIST_EN changes.
  // The checks cover the last cycle of the old value and the first two of the
  // new one, so they hold whichever edge the macro takes as the change.
  bist_switch_before : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$isunknown($past(bist_en)) && $changed(bist_en) |-> quiet && $past(quiet));
  bist_switch_after  : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$isunknown($past(bist_en, 2)) && $past(bist_en) != $past(bist_en, 2) |-> quiet);

endmodule

// ============================================================================
// row_map.sv   Block row to macro and word address table
// ============================================================================

module row_map (
  input  logic [7:0] row,
  output logic [2:0] sram,
  output logic [6:0] base
);

  // Table of {row / 42, (row % 42) * 3}, rows 208 to 255 unused
  function automatic logic [255:0][9:0] build_table();
    logic [255:0][9:0] entries;
    entries = '0;
    for (int r = 0; r < 208; r++) begin
      entries[r] = {3'(r / 42), 7'((r % 42) * 3)};
    end
    return entries;
  endfunction

  localparam logic [255:0][9:0] ROW_TABLE = build_table();

  assign {sram, base} = ROW_TABLE[row];

endmodule

// ============================================================================
// efmd_pkg.sv   Shared constants of the decoder core
// ============================================================================

package efmd_pkg;

  // Frame and block geometry
  localparam int FRAME_BITS      = 1488;
  localparam int FRAME_WORDS     = 93;
  localparam int FRAMES_SECTOR   = 26;
  localparam int ROW_BYTES       = 182;
  localparam int ROW_WORDS       = 24;
  localparam int BLOCK_ROWS      = 208;
  localparam int ROWS_PER_SRAM   = 42;
  localparam int SRAMS           = 10;
  localparam int SRAMS_PER_BLOCK = 5;

  // Host read port
  localparam int RD_LATENCY      = 4;

  // Command opcodes
  localparam logic [3:0] OP_WRITE  = 4'h1;
  localparam logic [3:0] OP_STATUS = 4'h2;
  localparam logic [3:0] OP_RESET  = 4'h3;
  localparam logic [3:0] OP_BIST   = 4'h4;

  // Configuration addresses
  localparam logic [3:0] REG_CTRL   = 4'h0;
  localparam logic [3:0] REG_NCO_HI = 4'h1;
  localparam logic [3:0] REG_NCO_LO = 4'h2;
  localparam logic [3:0] REG_LOOP   = 4'h3;
  localparam logic [3:0] REG_COEF0  = 4'h4;

  // Host packet headers
  localparam logic [7:0] HDR_ADDRESS = 8'hFA;
  localparam logic [7:0] HDR_STATUS  = 8'hF5;
  localparam int ROW_TRANSFERS     = 97;
  localparam int ADDRESS_TRANSFERS = 3;
  localparam int STATUS_TRANSFERS  = 9;

endpackage

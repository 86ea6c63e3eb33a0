// ============================================================================
// prepit_decoder.sv   -R land pre-pit frame search and symbol decision
// ============================================================================

module prepit_decoder (
  input  logic clk,
  input  logic rst_n,
  input  logic step_b,
  input  logic enable,
  input  logic wobble_done,
  input  logic wobble_pit,
  output logic symbol_valid,
  output logic symbol_sync,
  output logic symbol_bit,
  output logic locked
);

  localparam logic [1:0] MISS_LAST = 2'd3;

  logic [6:0] history;
  logic [2:0] position;
  logic [1:0] misses;

  // ==========================================================================
  // Frame pattern
  // ==========================================================================

  // The frame is complete when history_next holds wobbles 0..7 (wobble 0 in
  // bit 7). Wobble 0 carries a pre-pit, wobbles 3..7 none, and b1 b0 = 1 0
  // is not a symbol.
  logic [7:0] history_next;
  logic       frame_match;
  logic       frame_sync;
  logic       frame_bit;

  assign history_next = {history, wobble_pit};
  assign frame_match  = history_next[7] && (history_next[4:0] == 5'b00000) && (history_next[6:5] != 2'b10);
  assign frame_sync   = history_next[6] & history_next[5];
  assign frame_bit    = history_next[5];

  // ==========================================================================
  // Frame state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history      <= '0;
      position     <= '0;
      misses       <= '0;
      locked       <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_sync  <= 1'b0;
      symbol_bit   <= 1'b0;
    end else if (step_b) begin
      symbol_valid <= 1'b0;
      if (!enable) begin
        history  <= '0;
        position <= '0;
        misses   <= '0;
        locked   <= 1'b0;
      end else if (wobble_done) begin
        history <= history_next[6:0];

        // search
        // A lock starts on the last miss, so that a bad first frame unlocks
        // it, since a match while the loop pulls in can be off the grid.
        if (!locked) begin
          if (frame_match) begin
            locked       <= 1'b1;
            position     <= '0;
            misses       <= MISS_LAST;
            symbol_valid <= 1'b1;
            symbol_sync  <= frame_sync;
            symbol_bit   <= frame_bit;
          end

        // flywheel
        end else begin
          position <= position + 3'd1;
          if (position == 3'd7) begin
            symbol_sync <= frame_sync;
            symbol_bit  <= frame_bit;
            if (frame_match) begin
              misses       <= '0;
              symbol_valid <= 1'b1;
            end else if (misses == MISS_LAST) begin
              misses <= '0;
              locked <= 1'b0;
            end else begin
              misses       <= misses + 2'd1;
              symbol_valid <= 1'b1;
            end
          end
        end
      end
    end
  end

endmodule

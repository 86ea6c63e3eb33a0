// ============================================================================
// block_control.sv   Ping-pong block states, row flags and counters
// ============================================================================

module block_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        decode_rst_n,
  input  logic        host_rst_n,
  input  logic        open_request,
  input  logic        open_block,
  input  logic        discard_request,
  input  logic        close_request,
  input  logic        dropped,
  input  logic        row_written,
  input  logic        row_written_block,
  input  logic [7:0]  row_written_row,
  input  logic        block_done,
  input  logic        block_started,
  input  logic        bist_clear,
  input  logic [7:0]  lookup_row,
  output logic        lookup_written,
  output logic        filling,
  output logic        filling_block,
  output logic [1:0]  empty,
  output logic        block_ready,
  output logic        block_id,
  output logic [3:0]  block_seq,
  output logic [15:0] dropped_sectors,
  output logic [7:0]  discarded_blocks,
  output logic [7:0]  completed_blocks
);

  typedef enum logic [1:0] {
    EMPTY    = 2'd0,
    FILLING  = 2'd1,
    FULL     = 2'd2,
    DRAINING = 2'd3
  } block_state_t;

  block_state_t [1:0] state;
  block_state_t [1:0] state_next;
  logic [1:0][3:0]    sequence_number;
  logic               older;
  logic [1:0][207:0]  written;
  logic               reading;
  logic               reading_block;

  // ==========================================================================
  // Block events
  // ==========================================================================

  logic [1:0] is_filling;
  logic [1:0] is_full;
  logic [1:0] is_draining;
  logic       complete;
  logic       select;
  logic       select_block;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      is_filling[b]  = state[b] == FILLING;
      is_full[b]     = state[b] == FULL;
      is_draining[b] = state[b] == DRAINING;
      empty[b]       = state[b] == EMPTY;
    end
  end

  assign filling       = |is_filling;
  assign filling_block = is_filling[1];
  assign block_ready   = reading;
  assign block_id      = reading_block;
  assign block_seq     = sequence_number[block_id];

  // The PO row of the sector at position 15 is row 207
  assign complete = filling && decode_rst_n && !discard_request &&
                    (close_request || (row_written && row_written_block == filling_block && row_written_row == 8'd207));

  // Blocks are read in completion order, one at a time. A block taken for
  // reading stays FULL until the link starts its row 0, so that a host soft
  // reset before then keeps it for the release.
  assign select       = !reading && |is_full && host_rst_n && !bist_clear;
  assign select_block = (is_full[0] && is_full[1]) ? older : is_full[1];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      state_next[b] = state[b];
      if (is_filling[b] && (!decode_rst_n || discard_request)) begin
        state_next[b] = EMPTY;
      end else if (is_filling[b] && complete) begin
        state_next[b] = FULL;
      end
      if (is_full[b] && reading && reading_block == b[0] && block_started && host_rst_n) begin
        state_next[b] = DRAINING;
      end
      if (is_draining[b] && (block_done || !host_rst_n)) begin
        state_next[b] = EMPTY;
      end
      if (open_request && open_block == b[0] && decode_rst_n) begin
        state_next[b] = FILLING;
      end
      if (bist_clear) begin
        state_next[b] = EMPTY;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= {EMPTY, EMPTY};
      sequence_number <= '0;
      older           <= 1'b0;
      reading         <= 1'b0;
      reading_block   <= 1'b0;
    end else begin
      state <= state_next;
      if (select) begin
        reading       <= 1'b1;
        reading_block <= select_block;
      end else if (block_done || !host_rst_n || bist_clear) begin
        reading <= 1'b0;
      end
      if (complete) begin
        sequence_number[filling_block] <= completed_blocks[3:0] + 4'd1;
        older                          <= is_full[!filling_block] ? !filling_block : filling_block;
      end
    end
  end

  // ==========================================================================
  // Row-written flags
  // ==========================================================================

  logic [1:0] flags_clear;
  logic [1:0] flags_set;
  logic [1:0] flags_clk;

  for (genvar b = 0; b < 2; b++) begin : g_flags
    assign flags_clear[b] = open_request && open_block == b[0];
    assign flags_set[b]   = row_written && row_written_block == b[0] && is_filling[b] && row_written_row < 8'd208;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (flags_clear[b] || flags_set[b]),
      .test_en   (test_en),
      .gated_clk (flags_clk[b])
    );

    always_ff @(posedge flags_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        written[b] <= '0;
      end else if (flags_clear[b]) begin
        written[b] <= '0;
      end else if (flags_set[b]) begin
        written[b][row_written_row] <= 1'b1;
      end
    end
  end

  assign lookup_written = lookup_row < 8'd208 && written[block_id][lookup_row];

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_sectors  <= 16'd0;
      discarded_blocks <= 8'd0;
      completed_blocks <= 8'd0;
    end else begin
      if (dropped && dropped_sectors != 16'hFFFF) begin
        dropped_sectors <= dropped_sectors + 16'd1;
      end
      if (discard_request && filling) begin
        discarded_blocks <= discarded_blocks + 8'd1;
      end
      if (complete) begin
        completed_blocks <= completed_blocks + 8'd1;
      end
    end
  end

endmodule

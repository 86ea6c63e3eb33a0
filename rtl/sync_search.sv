// ============================================================================
// sync_search.sv   Sync code search, flywheel and codeword alignment
// ============================================================================

module sync_search
  import efmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  input  logic [3:0]  nibble,
  input  logic [1:0]  tolerance,
  output logic        word_valid,
  output logic [15:0] word,
  output logic [6:0]  word_index,
  output logic [4:0]  frame_index,
  output logic        locked
);

  localparam int FRAME_STEPS = FRAME_BITS / 4;
  localparam int LAST_WORD   = FRAME_WORDS - 1;
  localparam int MISS_LIMIT  = 3;

  // ==========================================================================
  // Bit window
  // ==========================================================================

  // window[0] is the newest bit, so a sync ending at offset j of the latest
  // nibble occupies window[j+31:j]
  logic [34:0] window;
  logic [3:0]  fill;
  logic        step_delayed;

  always_ff @(posedge clk) begin
    if (step) begin
      window <= {window[30:0], nibble};
    end
  end

  // The window has no reset. An offset takes part only once all its 32 bits
  // arrived after reset, so stale bits never match.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill         <= '0;
      step_delayed <= 1'b0;
    end else begin
      step_delayed <= step;
      if (step && fill != 4'd9) begin
        fill <= fill + 4'd1;
      end
    end
  end

  logic [3:0] offset_filled;

  assign offset_filled = (fill == 4'd9) ? 4'b1111 : {3'b000, fill == 4'd8};

  // ==========================================================================
  // Compare and offset selection (one cycle)
  // ==========================================================================

  logic [3:0] offset_match;
  logic [3:0] offset_sy0;

  for (genvar j = 0; j < 4; j++) begin : g_offset
    sync_compare u_compare (
      .bits      (window[j+31:j]),
      .tolerance (tolerance),
      .match     (offset_match[j]),
      .match_sy0 (offset_sy0[j])
    );
  end

  // Earliest offset in time (highest j) wins
  logic [3:0] found;
  logic       found_any;
  logic [1:0] found_offset;
  logic       found_sy0;

  always_comb begin
    found        = offset_match & offset_filled;
    found_any    = |found;
    found_offset = 2'd0;
    found_sy0    = offset_sy0[0];
    for (int j = 1; j < 4; j++) begin
      if (found[j]) begin
        found_offset = 2'(j);
        found_sy0    = offset_sy0[j];
      end
    end
  end

  // Per-offset results are kept as well, since VERIFY and LOCK test only the
  // expected offset and the earliest match may lie at another one.
  logic       compare_valid;
  logic [3:0] compare_match;
  logic [3:0] compare_sy0;
  logic       compare_hit;
  logic [1:0] compare_offset;
  logic       compare_hit_sy0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid   <= 1'b0;
      compare_match   <= '0;
      compare_sy0     <= '0;
      compare_hit     <= 1'b0;
      compare_offset  <= '0;
      compare_hit_sy0 <= 1'b0;
    end else begin
      compare_valid <= step_delayed;
      if (step_delayed) begin
        compare_match   <= found;
        compare_sy0     <= offset_sy0;
        compare_hit     <= found_any;
        compare_offset  <= found_offset;
        compare_hit_sy0 <= found_sy0;
      end
    end
  end

  // Window as it was compared, for word extraction
  logic [34:0] compare_bits;

  always_ff @(posedge clk) begin
    if (step_delayed) begin
      compare_bits <= window;
    end
  end

  // ==========================================================================
  // Search, verify and flywheel
  // ==========================================================================

  typedef enum logic [1:0] {
    SEARCH = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } sync_state_t;

  sync_state_t state;
  sync_state_t state_next;
  logic [1:0]  align;
  logic [1:0]  align_next;
  logic [8:0]  position;
  logic [8:0]  position_next;
  logic        due;
  logic        due_next;
  logic [1:0]  misses;
  logic [1:0]  misses_next;
  logic [4:0]  frame;
  logic [4:0]  frame_next;
  logic        known;
  logic        known_next;
  logic        sync_event;
  logic        expected_hit;
  logic        expected_sy0;

  // position counts the steps since the last sync position and due marks the
  // step at which the next sync is expected (FRAME_STEPS later, same offset)
  assign expected_hit = compare_match[align];
  assign expected_sy0 = compare_sy0[align];

  always_comb begin
    state_next    = state;
    align_next    = align;
    position_next = position;
    due_next      = due;
    misses_next   = misses;
    frame_next    = frame;
    known_next    = known;
    sync_event    = 1'b0;

    if (compare_valid) begin
      if (state == SEARCH) begin
        if (compare_hit) begin
          sync_event  = 1'b1;
          state_next  = VERIFY;
          align_next  = compare_offset;
          misses_next = '0;
          frame_next  = '0;
          known_next  = compare_hit_sy0;
        end
      end else if (due) begin
        if (expected_hit) begin
          sync_event  = 1'b1;
          state_next  = LOCK;
          misses_next = '0;
        end else if (state == VERIFY || misses == 2'(MISS_LIMIT - 1)) begin
          state_next  = SEARCH;
          known_next  = 1'b0;
        end else begin
          sync_event  = 1'b1;
          misses_next = misses + 2'd1;
        end

        if (expected_hit && expected_sy0) begin
          frame_next = '0;
          known_next = 1'b1;
        end else if (frame == 5'(FRAMES_SECTOR - 1)) begin
          frame_next = '0;
        end else begin
          frame_next = frame + 5'd1;
        end
      end

      if (state == SEARCH || due) begin
        position_next = '0;
      end else begin
        position_next = position + 9'd1;
      end
      due_next = (state != SEARCH) && !due && (position == 9'(FRAME_STEPS - 2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= SEARCH;
      align    <= '0;
      position <= '0;
      due      <= 1'b0;
      misses   <= '0;
      frame    <= '0;
      known    <= 1'b0;
    end else begin
      state    <= state_next;
      align    <= align_next;
      position <= position_next;
      due      <= due_next;
      misses   <= misses_next;
      frame    <= frame_next;
      known    <= known_next;
    end
  end

  assign locked = (state == LOCK);

  // ==========================================================================
  // Word emission
  // ==========================================================================

  // Word 0 and 1 are the sync halves: word 0 leaves at the sync step, word 1
  // one step later (4 bits further down the window), codewords every 4 steps.
  // The bit selection depends on registers only, since the load enable alone
  // has to wait for the hit.
  logic        sync_step;
  logic        second_half;
  logic        codeword_end;
  logic        emit;
  logic [6:0]  emit_index;
  logic [1:0]  emit_align;
  logic [18:0] emit_bits;
  logic [15:0] emit_word;

  assign sync_step    = (state == SEARCH) || due;
  assign second_half  = (position == 9'd0);
  assign codeword_end = (position[1:0] == 2'd3) && (position < 9'(4 * (LAST_WORD - 1)));
  assign emit         = compare_valid && known_next && (sync_event || (!sync_step && (second_half || codeword_end)));
  assign emit_align   = (state == SEARCH) ? compare_offset : align;

  always_comb begin
    if (sync_step) begin
      emit_index = 7'd0;
      emit_bits  = compare_bits[34:16];
    end else if (second_half) begin
      emit_index = 7'd1;
      emit_bits  = compare_bits[22:4];
    end else begin
      emit_index = position[8:2] + 7'd2;
      emit_bits  = compare_bits[18:0];
    end

    case (emit_align)
      2'd3:    emit_word = emit_bits[18:3];
      2'd2:    emit_word = emit_bits[17:2];
      2'd1:    emit_word = emit_bits[16:1];
      default: emit_word = emit_bits[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word        <= '0;
      word_index  <= '0;
      frame_index <= '0;
    end else begin
      word_valid <= emit;
      if (emit) begin
        word        <= emit_word;
        word_index  <= emit_index;
        frame_index <= frame_next;
      end
    end
  end

endmodule

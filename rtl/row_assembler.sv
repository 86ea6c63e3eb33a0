// ============================================================================
// row_assembler.sv   Row tracking, word assembly and row status
// ============================================================================

module row_assembler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        byte_valid,
  input  logic [7:0]  data,
  input  logic        erasure,
  input  logic [4:0]  byte_frame,
  input  logic [6:0]  byte_index,
  input  logic        ied_error,
  output logic        accepted_valid,
  output logic        accepted_start,
  output logic [3:0]  accepted_row,
  output logic [7:0]  accepted_pos,
  output logic [7:0]  accepted_data,
  output logic        accepted_erasure,
  output logic [3:0]  row,
  output logic        word_valid,
  output logic [4:0]  word_index,
  output logic [63:0] word_data,
  output logic        row_done,
  output logic        busy
);

  // ==========================================================================
  // Row tracking
  // ==========================================================================

  logic [3:0] frame_row;
  logic       frame_half;
  logic       row_begin;
  logic       row_follow;
  logic       accept;
  logic       half_end;
  logic       row_last;

  logic       row_active;
  logic [3:0] track_row;
  logic       next_half;
  logic [6:0] next_index;
  logic [7:0] next_pos;

  assign frame_row  = byte_frame[4:1];
  assign frame_half = byte_frame[0];
  assign half_end   = byte_index == 7'd90;
  assign row_last   = frame_half && half_end;
  assign row_begin  = !frame_half && byte_index == 7'd0 && frame_row <= 4'd12;
  assign row_follow = row_active && frame_row == track_row && frame_half == next_half && byte_index == next_index;
  assign accept     = byte_valid && (row_begin || row_follow);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_active <= 1'b0;
      track_row  <= 4'd0;
      next_half  <= 1'b0;
      next_index <= 7'd0;
      next_pos   <= 8'd0;
    end else if (byte_valid) begin
      row_active <= accept && !row_last;
      if (accept) begin
        track_row  <= frame_row;
        next_half  <= frame_half || half_end;
        next_index <= half_end ? 7'd0 : byte_index + 7'd1;
        next_pos   <= row_begin ? 8'd1 : next_pos + 8'd1;
      end
    end
  end

  // Accepted byte
  logic accepted_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted_valid <= 1'b0;
    end else begin
      accepted_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      accepted_start   <= row_begin;
      accepted_last    <= row_last;
      accepted_row     <= frame_row;
      accepted_pos     <= row_begin ? 8'd0 : next_pos;
      accepted_data    <= data;
      accepted_erasure <= erasure;
    end
  end

  // ==========================================================================
  // Row status
  // ==========================================================================

  logic       pi_error;
  logic [7:0] erasure_count;
  logic [7:0] count_base;
  logic [7:0][7:0] positions;
  logic [7:0][7:0] positions_next;
  logic [7:0] status;

  logic byte_clk;

  clock_gate u_byte_gate (
    .clk       (clk),
    .enable    (accepted_valid),
    .test_en   (test_en),
    .gated_clk (byte_clk)
  );

  pi_syndrome u_pi_syndrome (
    .byte_clk  (byte_clk),
    .row_start (accepted_start),
    .data      (accepted_data),
    .error     (pi_error)
  );

  // First eight erasure positions, 0xFF where unused
  always_comb begin
    count_base     = accepted_start ? 8'd0 : erasure_count;
    positions_next = accepted_start ? {8{8'hFF}} : positions;
    if (accepted_erasure && count_base < 8'd8) begin
      positions_next[count_base[2:0]] = accepted_pos;
    end
  end

  // A row holds at most 182 erasures, so the count cannot pass 255
  always_ff @(posedge byte_clk) begin
    erasure_count <= count_base + {7'd0, accepted_erasure};
    positions     <= positions_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 4'd0;
    end else if (accepted_valid && accepted_start) begin
      row <= accepted_row;
    end
  end

  assign status = {6'd0, ied_error && row == 4'd0, pi_error};

  // ==========================================================================
  // Word assembly
  // ==========================================================================

  logic [3:0]  row_end;
  logic        word_ready;
  logic [4:0]  ready_index;
  logic        word_enable;
  logic        word_clk;
  logic [7:0]  shift_in;
  logic [63:0] word;

  // Row end: shift in the erasure count, then the status, then write words 22 and 23
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_end    <= 4'd0;
      word_ready <= 1'b0;
    end else begin
      row_end    <= {row_end[2:0], accepted_valid && accepted_last};
      word_ready <= accepted_valid && accepted_pos[2:0] == 3'd7;
    end
  end

  always_ff @(posedge byte_clk) begin
    ready_index <= accepted_pos[7:3];
  end

  assign word_enable = accepted_valid || row_end[0] || row_end[1];
  assign shift_in    = accepted_valid ? accepted_data : (row_end[0] ? erasure_count : status);

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_enable),
    .test_en   (test_en),
    .gated_clk (word_clk)
  );

  // Bytes enter at the top, so byte 8w+k ends in bits [8k+7:8k]
  always_ff @(posedge word_clk) begin
    word <= {shift_in, word[63:8]};
  end

  assign word_valid = word_ready || row_end[2] || row_end[3];
  assign word_index = row_end[3] ? 5'd23 : (row_end[2] ? 5'd22 : ready_index);
  assign word_data  = row_end[3] ? positions : word;
  assign row_done   = row_end[3];
  assign busy       = row_active || accepted_valid || word_ready || |row_end;

endmodule

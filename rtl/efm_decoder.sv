// ============================================================================
// efm_decoder.sv   EFMPlus codeword to byte decoding with erasures
// ============================================================================

module efm_decoder
  import efmd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        word_valid,
  input  logic [15:0] word,
  input  logic [6:0]  word_index,
  input  logic [4:0]  frame_index,
  output logic        byte_valid,
  output logic [7:0]  data,
  output logic        erasure,
  output logic [4:0]  byte_frame,
  output logic [6:0]  byte_index
);

  localparam int FIRST_CODEWORD = 2;
  localparam int LAST_WORD      = FRAME_WORDS - 1;

  // ==========================================================================
  // Held word
  // ==========================================================================

  // The table is looked up as a word arrives and the held word keeps only its
  // entries, so that the lookup has a cycle of its own and the next word
  // only selects between the entries.
  logic [8:0]  lookup_single;
  logic [16:0] lookup_paired;

  efm_decode_table u_table (
    .codeword     (word),
    .single_entry (lookup_single),
    .paired_entry (lookup_paired)
  );

  logic        held_valid;
  logic [8:0]  held_single;
  logic [16:0] held_paired;
  logic [6:0]  held_index;
  logic [4:0]  held_frame;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (word_valid) begin
      held_valid <= 1'b1;
    end
  end

  logic word_clk;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_valid),
    .test_en   (test_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_single <= lookup_single;
    held_paired <= lookup_paired;
    held_index  <= word_index;
    held_frame  <= frame_index;
  end

  // ==========================================================================
  // Successor check
  // ==========================================================================

  logic [4:0] held_frame_next;
  logic       same_frame_next;
  logic       next_frame_first;
  logic       follows;
  logic       decode;

  assign held_frame_next  = (held_frame == 5'(FRAMES_SECTOR - 1)) ? 5'd0 : held_frame + 5'd1;
  assign same_frame_next  = (frame_index == held_frame) && (word_index == held_index + 7'd1);
  assign next_frame_first = (held_index == 7'(LAST_WORD)) && (word_index == 7'd0) && (frame_index == held_frame_next);
  assign follows          = held_valid && (same_frame_next || next_frame_first);
  assign decode           = word_valid && follows && (held_index >= 7'(FIRST_CODEWORD));

  // ==========================================================================
  // Selection by the next word
  // ==========================================================================

  logic       next_state3;
  logic [7:0] paired_data;
  logic [7:0] table_data;
  logic       table_valid;

  assign next_state3 = word[15] | word[3];
  assign paired_data = next_state3 ? held_paired[15:8] : held_paired[7:0];
  assign table_data  = held_paired[16] ? paired_data : held_single[7:0];
  assign table_valid = held_paired[16] | held_single[8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= decode;
    end
  end

  logic decode_clk;

  clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (decode),
    .test_en   (test_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      data       <= '0;
      erasure    <= 1'b0;
      byte_frame <= '0;
      byte_index <= '0;
    end else begin
      data       <= table_valid ? table_data : 8'h00;
      erasure    <= ~table_valid;
      byte_frame <= held_frame;
      byte_index <= held_index - 7'(FIRST_CODEWORD);
    end
  end

endmodule

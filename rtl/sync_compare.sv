// ============================================================================
// sync_compare.sv   Sync pattern distance check at one bit offset
// ============================================================================

module sync_compare
  import efmd_tables_pkg::*;
(
  input  logic [31:0] bits,
  input  logic [1:0]  tolerance,
  output logic        match,
  output logic        match_sy0
);

  localparam int HEAD_BITS = 32 - SYNC_TAIL_BITS;

  // Ones count of a 32-bit vector, saturated at 4 and kept as a thermometer
  // (result[k] = at least k+1 ones). The tree adds pairs of thermometers, so
  // no carry chain appears and the zero padding of short fields folds away.
  function automatic logic [3:0] add_saturated(input logic [3:0] a, input logic [3:0] b);
    logic [3:0] sum;
    sum[0] = a[0] | b[0];
    sum[1] = a[1] | b[1] | (a[0] & b[0]);
    sum[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    sum[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
    return sum;
  endfunction

  function automatic logic [3:0] ones_saturated(input logic [31:0] x);
    logic [15:0][3:0] level;
    for (int i = 0; i < 16; i++) begin
      level[i] = {2'b00, x[2*i] & x[2*i+1], x[2*i] | x[2*i+1]};
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = add_saturated(level[2*i], level[2*i+1]);
      end
    end
    return level[0];
  endfunction

  // Tail distance, shared by all patterns
  logic [SYNC_TAIL_BITS-1:0] tail_error;
  logic [3:0]                tail_count;

  assign tail_error = bits[SYNC_TAIL_BITS-1:0] ^ SYNC_PATTERN[0][SYNC_TAIL_BITS-1:0];
  assign tail_count = ones_saturated({{(32-SYNC_TAIL_BITS){1'b0}}, tail_error});

  // Head budget left by the tail: allowed[k] = (tail + k <= tolerance)
  logic [3:0] allowed;

  always_comb begin
    allowed = '0;
    for (int k = 0; k <= 3; k++) begin
      for (int t = k; t <= 3; t++) begin
        if (tolerance == 2'(t)) begin
          allowed[k] = ~tail_count[t-k];
        end
      end
    end
  end

  // Head distance per pattern
  logic [15:0] pattern_match;

  for (genvar p = 0; p < 16; p++) begin : g_pattern
    logic [HEAD_BITS-1:0] head_error;
    logic [3:0]           head_count;

    assign head_error       = bits[31:SYNC_TAIL_BITS] ^ SYNC_PATTERN[p][31:SYNC_TAIL_BITS];
    assign head_count       = ones_saturated({{(32-HEAD_BITS){1'b0}}, head_error});
    assign pattern_match[p] = |(~head_count & allowed);
  end

  // The lowest matching index is SY0 exactly when pattern 0 or 1 matches, so
  // no priority encoder is needed.
  assign match     = |pattern_match;
  assign match_sy0 = pattern_match[0] | pattern_match[1];

endmodule

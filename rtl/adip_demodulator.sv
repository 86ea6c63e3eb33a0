// ============================================================================
// adip_demodulator.sv   +R ADIP unit search and symbol decision
// ============================================================================

module adip_demodulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               step_b,
  input  logic               enable,
  input  logic               wobble_done,
  input  logic signed [15:0] wobble_sum,
  output logic               symbol_valid,
  output logic               symbol_sync,
  output logic               symbol_bit,
  output logic               locked
);

  // Unit patterns, wobble 0 in bit 7, 1 = inverted wobble
  localparam logic [7:0] PATTERN_SYNC  = 8'b1111_0000;
  localparam logic [7:0] PATTERN_DATA0 = 8'b1000_0011;
  localparam logic [7:0] PATTERN_DATA1 = 8'b1000_1100;
  localparam int         UNIT_LAST     = 92;
  localparam logic [1:0] MISS_LAST     = 2'd3;

  logic [8:0]         history;
  logic [6:0]         position;
  logic [1:0]         misses;
  logic signed [17:0] sum_sync;
  logic signed [17:0] sum_data;

  // ==========================================================================
  // Wobble history and search
  // ==========================================================================

  // Wobble 0 in bit 7 after wobble 7, wobbles 92 and 91 before it in bits 8
  // and 9
  logic [9:0] history_next;
  logic       found_sync;
  logic       found_data0;
  logic       found_data1;

  assign history_next = {history, wobble_sum[15]};
  assign found_sync   = (history_next[8:0] == {1'b0, PATTERN_SYNC});
  assign found_data0  = (history_next[8:0] == {1'b0, PATTERN_DATA0});
  assign found_data1  = (history_next[8:0] == {1'b0, PATTERN_DATA1});

  // ==========================================================================
  // Soft decision at wobble 7 of a unit
  // ==========================================================================

  logic signed [17:0] sample_wide;
  logic               decide_sync;
  logic               decide_bit;
  logic [7:0]         expected;
  logic [7:0]         difference;
  logic [3:0]         distance;
  logic               unit_edge;
  logic               unit_good;

  assign sample_wide = 18'(wobble_sum);
  assign decide_sync = sum_sync[17];
  assign decide_bit  = (sum_data < sample_wide);

  always_comb begin
    if (decide_sync) begin
      expected = PATTERN_SYNC;
    end else if (decide_bit) begin
      expected = PATTERN_DATA1;
    end else begin
      expected = PATTERN_DATA0;
    end
    difference = history_next[7:0] ^ expected;
    distance = '0;
    for (int i = 0; i < 8; i++) begin
      distance = distance + 4'(difference[i]);
    end
  end

  // A grid 1 or 2 wobbles late puts the inverted wobble 0 on wobble 92 or 91,
  // and 2 late reads data 0 as data 1 without its wobble 0. Wobble 92 must be
  // normal, and a wobble 0 read normal must be the one difference, with
  // wobble 91 normal too, so that a filter that blurs wobble 0 still decodes.
  assign unit_edge = history_next[7] | ((distance == 4'd1) & ~history_next[9]);
  assign unit_good = ~history_next[8] & unit_edge & (distance <= 4'd2);

  // ==========================================================================
  // Unit state
  // ==========================================================================

  logic step_b_clk;

  clock_gate u_step_b_gate (
    .clk       (clk),
    .enable    (step_b),
    .test_en   (test_en),
    .gated_clk (step_b_clk)
  );

  always_ff @(posedge step_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      history      <= '0;
      position     <= '0;
      misses       <= '0;
      sum_sync     <= '0;
      sum_data     <= '0;
      locked       <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_sync  <= 1'b0;
      symbol_bit   <= 1'b0;
    end else begin
      symbol_valid <= 1'b0;
      if (!enable) begin
        history  <= '0;
        position <= '0;
        misses   <= '0;
        sum_sync <= '0;
        sum_data <= '0;
        locked   <= 1'b0;
      end else if (wobble_done) begin
        history <= history_next[8:0];

        // search
        // A lock starts on the last miss, so that a bad first unit unlocks
        // it, since a match while the loop pulls in can be off the grid.
        if (!locked) begin
          if (found_sync || found_data0 || found_data1) begin
            locked       <= 1'b1;
            position     <= 7'd8;
            misses       <= MISS_LAST;
            symbol_valid <= 1'b1;
            symbol_sync  <= found_sync;
            symbol_bit   <= found_data1;
          end

        // flywheel
        end else begin
          position <= (position == 7'(UNIT_LAST)) ? '0 : position + 7'd1;
          case (position)
            7'd0: begin
              sum_sync <= '0;
              sum_data <= '0;
            end
            7'd1, 7'd2, 7'd3: begin
              sum_sync <= sum_sync + sample_wide;
            end
            7'd4, 7'd5: begin
              sum_data <= sum_data + sample_wide;
            end
            7'd6: begin
              sum_data <= sum_data - sample_wide;
            end
            7'd7: begin
              symbol_sync <= decide_sync;
              symbol_bit  <= decide_bit;
              if (unit_good) begin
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
            default: begin
            end
          endcase
        end
      end
    end
  end

endmodule

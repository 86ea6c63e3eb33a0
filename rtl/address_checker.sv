// ============================================================================
// address_checker.sv   Address word assembly, CRC check and flywheel
// ============================================================================

module address_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        step_a,
  input  logic        step_b,
  input  logic        symbol_valid,
  input  logic        symbol_sync,
  input  logic        symbol_bit,
  input  logic        symbol_locked,
  input  logic        minus_r,
  output logic        addr_event,
  output logic [23:0] address,
  output logic [7:0]  aux,
  output logic [7:0]  aflags
);

  localparam logic [5:0]  INDEX_CHECKED = 6'd48;
  localparam logic [5:0]  INDEX_LAST    = 6'd51;
  localparam logic [1:0]  MISS_LAST     = 2'd2;
  localparam logic [15:0] CRC_POLY      = 16'h1021;
  localparam logic [3:0]  FLY_VALID_MAX = 4'd8;

  // ==========================================================================
  // Word assembly (step A)
  // ==========================================================================

  logic        word_sync;
  logic [5:0]  word_index;
  logic [1:0]  word_misses;
  logic [47:0] shift;
  logic [15:0] crc;
  logic        word_done;
  logic [15:0] crc_next;

  assign crc_next = {crc[14:0], 1'b0} ^ ((crc[15] ^ symbol_bit) ? CRC_POLY : 16'h0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_sync   <= 1'b0;
      word_index  <= '0;
      word_misses <= '0;
      word_done   <= 1'b0;
    end else if (step_a) begin
      word_done <= 1'b0;
      if (!symbol_locked) begin
        word_sync   <= 1'b0;
        word_index  <= '0;
        word_misses <= '0;
      end else if (symbol_valid) begin

        // word sync
        if (symbol_sync) begin
          word_sync   <= 1'b1;
          word_index  <= 6'd1;
          word_misses <= '0;

        // sync position taken by the flywheel
        end else if (word_sync && word_index == 6'd0) begin
          if (word_misses == MISS_LAST) begin
            word_sync   <= 1'b0;
            word_misses <= '0;
          end else begin
            word_misses <= word_misses + 2'd1;
            word_index  <= 6'd1;
          end

        // data bit
        end else if (word_sync) begin
          if (word_index == INDEX_LAST) begin
            word_done  <= 1'b1;
            word_index <= '0;
          end else begin
            word_index <= word_index + 6'd1;
          end
        end
      end
    end
  end

  // Word and check bits, clocked only for a valid symbol in lock
  logic symbol_clk;

  clock_gate u_symbol_gate (
    .clk       (clk),
    .enable    (step_a && symbol_locked && symbol_valid),
    .test_en   (test_en),
    .gated_clk (symbol_clk)
  );

  always_ff @(posedge symbol_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      crc   <= 16'hFFFF;
    end else if (symbol_sync || (word_sync && word_index == 6'd0 && word_misses != MISS_LAST)) begin
      shift <= '0;
      crc   <= 16'hFFFF;
    end else if (word_sync && word_index != 6'd0 && word_index <= INDEX_CHECKED) begin
      shift <= {shift[46:0], symbol_bit};
      crc   <= crc_next;
    end
  end

  // ==========================================================================
  // Check and flywheel (step B)
  // ==========================================================================

  logic [23:0] received_address;
  logic [7:0]  received_aux;
  logic        check_good;
  logic        valid_before;
  logic [3:0]  fly_step;
  logic [3:0]  fly_count;
  logic        valid;
  logic        predicted;
  logic        good;
  logic        minus_r_flag;

  assign received_address = shift[47:24];
  assign received_aux     = shift[23:16];
  assign check_good       = (crc == 16'h0000);
  assign valid_before     = (fly_count <= FLY_VALID_MAX);
  assign fly_step         = (fly_count == 4'd15) ? 4'd15 : fly_count + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_event <= 1'b0;
    end else begin
      addr_event <= step_b & word_done;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (step_b && word_done),
    .test_en   (test_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      address      <= '0;
      aux          <= '0;
      fly_count    <= 4'd15;
      valid        <= 1'b0;
      predicted    <= 1'b0;
      good         <= 1'b0;
      minus_r_flag <= 1'b0;
    end else if (step_b && word_done) begin
      good         <= check_good;
      minus_r_flag <= minus_r;
      if (check_good) begin
        address   <= received_address;
        aux       <= received_aux;
        fly_count <= '0;
        valid     <= 1'b1;
        predicted <= 1'b0;
      end else if (valid_before) begin
        address   <= address + 24'd1;
        fly_count <= fly_step;
        valid     <= (fly_step <= FLY_VALID_MAX);
        predicted <= 1'b1;
      end else begin
        address   <= received_address;
        aux       <= received_aux;
        fly_count <= fly_step;
        valid     <= 1'b0;
        predicted <= 1'b0;
      end
    end
  end

  assign aflags = {fly_count, valid, minus_r_flag, predicted, good};

endmodule

// ============================================================================
// cmd_receiver.sv   Command packet framing and request handshake
// ============================================================================

module cmd_receiver (
  input  logic        clk_hc,
  input  logic        rst_hc_n,
  input  logic        hc_valid,
  input  logic [3:0]  hc_data,
  input  logic        core_rst_n,
  input  logic        test_en,
  output logic [23:0] packet,
  output logic        req,
  input  logic        ack,
  output logic        drop_req,
  input  logic        drop_ack
);

  // ==========================================================================
  // Input capture
  // ==========================================================================

  // No reset here: the previous-cycle view of hc_valid must be true in the first cycle after release
  logic       valid_in;
  logic       valid_prev;
  logic [3:0] data_in;

  always_ff @(posedge clk_hc) begin
    valid_in   <= hc_valid;
    valid_prev <= valid_in;
    data_in    <= hc_data;
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic core_run;
  logic ack_sync;
  logic drop_ack_sync;

  // Core reset state: low at once with the core reset, high two clk_hc edges after its release
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_run_sync (
    .clk   (clk_hc),
    .rst_n (rst_hc_n & core_rst_n),
    .d     (1'b1),
    .q     (core_run)
  );

  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b00)) u_ack_sync (
    .clk   (clk_hc),
    .rst_n (rst_hc_n),
    .d     ({ack, drop_ack}),
    .q     ({ack_sync, drop_ack_sync})
  );

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       ready;
  logic [2:0] count;
  logic       start;
  logic       shift;
  logic       complete;

  assign start    = ready & valid_in & ~valid_prev & (count == 3'd0);
  assign shift    = start | (valid_in & (count != 3'd0) & (count != 3'd6));
  assign complete = (count == 3'd6) & ~valid_in;

  // ready keeps the first two edges after release from starting a packet
  always_ff @(posedge clk_hc or negedge rst_hc_n) begin
    if (!rst_hc_n) begin
      ready <= 1'b0;
      count <= '0;
    end else begin
      ready <= 1'b1;
      if (start) begin
        count <= 3'd1;
      end else if (count == 3'd6) begin
        count <= '0;
      end else if (count != 3'd0) begin
        count <= valid_in ? count + 3'd1 : 3'd0;
      end
    end
  end

  logic        shift_clk;
  logic [23:0] nibbles;

  clock_gate u_shift_gate (
    .clk       (clk_hc),
    .enable    (shift),
    .test_en   (test_en),
    .gated_clk (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    nibbles <= {nibbles[19:0], data_in};
  end

  // ==========================================================================
  // Hold register and handshake
  // ==========================================================================

  logic load;
  logic dropped;
  logic hold_clk;

  assign load    = complete & core_run & ~req & ~ack_sync;
  assign dropped = complete & core_run & (req | ack_sync);

  clock_gate u_hold_gate (
    .clk       (clk_hc),
    .enable    (load),
    .test_en   (test_en),
    .gated_clk (hold_clk)
  );

  // Not reset, so that a reset in mid-handshake cannot change a packet the core may be taking
  always_ff @(posedge hold_clk) begin
    packet <= nibbles;
  end

  always_ff @(posedge clk_hc or negedge rst_hc_n) begin
    if (!rst_hc_n) begin
      req      <= 1'b0;
      drop_req <= 1'b0;
    end else begin
      if (load) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
      if (dropped & ~drop_ack_sync) begin
        drop_req <= 1'b1;
      end else if (drop_ack_sync) begin
        drop_req <= 1'b0;
      end
    end
  end

endmodule

// ============================================================================
// fe_capture.sv   Front-end capture, FIFO and nibble step protocol
// ============================================================================

module fe_capture (
  input  logic              clk_fe,
  input  logic              rst_fe_n,
  input  logic [7:0]        fe_bits,
  input  logic [7:0]        fe_wob,
  input  logic              fe_lpp,
  input  logic              clk,
  input  logic              rst_n,
  input  logic              decode_rst_n,
  input  logic              test_mode,
  input  logic              test_en,
  output logic              step,
  output logic [3:0]        nibble,
  output logic              sample_valid,
  output logic signed [7:0] wob_sample,
  output logic              lpp,
  output logic              idle,
  output logic              overflow
);

  // ==========================================================================
  // Input registers and write control (clk_fe)
  // ==========================================================================

  logic [16:0] captured;
  logic        decode_run_fe;
  logic        full;
  logic        overflow_toggle;

  always_ff @(posedge clk_fe) begin
    captured <= {fe_lpp, fe_wob, fe_bits};
  end

  // Decode reset into clk_fe: the flush starts at once and ends two clk_fe edges after release
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_decode_run_sync (
    .clk   (clk_fe),
    .rst_n (rst_fe_n & decode_rst_n),
    .d     (1'b1),
    .q     (decode_run_fe)
  );

  // Overflow is flagged with a toggle, so every event survives the crossing
  always_ff @(posedge clk_fe or negedge rst_fe_n) begin
    if (!rst_fe_n) begin
      overflow_toggle <= 1'b0;
    end else if (decode_run_fe & full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  // The write pointer is also cleared at once by the decode reset, through the
  // flush synchronizer, since a reset that no clk_fe edge falls into would
  // leave the old pointer against a read pointer of zero. Test mode bypasses
  // the synchronizer, as for every domain reset.
  logic write_rst_n;

  reset_mux u_write_bypass (
    .run_n     (decode_run_fe),
    .bypass_n  (rst_fe_n),
    .test_mode (test_mode),
    .rst_out_n (write_rst_n)
  );

  logic        empty;
  logic        pop;
  logic [16:0] head;

  async_fifo u_fifo (
    .clk_write   (clk_fe),
    .rst_write_n (write_rst_n),
    .flush       (~decode_run_fe),
    .push        (1'b1),
    .write_data  (captured),
    .full        (full),
    .clk_read    (clk),
    .rst_read_n  (decode_rst_n),
    .pop         (pop),
    .empty       (empty),
    .read_data   (head),
    .test_en     (test_en)
  );

  // ==========================================================================
  // Step protocol (clk)
  // ==========================================================================

  logic       phase;
  logic [3:0] low_nibble;

  assign pop = ~phase & ~empty;

  always_ff @(posedge clk or negedge decode_rst_n) begin
    if (!decode_rst_n) begin
      phase        <= 1'b0;
      step         <= 1'b0;
      nibble       <= '0;
      sample_valid <= 1'b0;
      idle         <= 1'b1;
    end else begin
      phase        <= pop;
      step         <= phase | ~empty;
      sample_valid <= pop;
      idle         <= ~phase & empty;
      if (phase) begin
        nibble <= low_nibble;
      end else if (!empty) begin
        nibble <= head[7:4];
      end
    end
  end

  // Sample fields, held until the next word
  always_ff @(posedge clk or negedge decode_rst_n) begin
    if (!decode_rst_n) begin
      low_nibble <= '0;
      wob_sample <= '0;
      lpp        <= 1'b0;
    end else if (pop) begin
      low_nibble <= head[3:0];
      wob_sample <= head[15:8];
      lpp        <= head[16];
    end
  end

  // ==========================================================================
  // Overflow pulse (clk)
  // ==========================================================================

  logic overflow_sync;
  logic overflow_seen;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      overflow      <= 1'b0;
    end else begin
      overflow_seen <= overflow_sync;
      overflow      <= overflow_sync ^ overflow_seen;
    end
  end

endmodule

// ============================================================================
// sram_read_pipe.sv   Host read port, capture flops and output mux
// ============================================================================

module sram_read_pipe (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             host_rst_n,
  input  logic             test_en,
  input  logic             bist_active,
  input  logic             rd_req,
  input  logic [7:0]       rd_row,
  input  logic [4:0]       rd_word,
  input  logic             block_ready,
  input  logic             block_id,
  input  logic             lookup_written,
  output logic             read_valid,
  output logic [9:0]       read_macro,
  output logic [9:0]       read_addr,
  input  logic [9:0]       pin_ren,
  input  logic [9:0]       pin_bist_read,
  input  logic [9:0][63:0] dout,
  output logic             rd_valid,
  output logic [63:0]      rd_data,
  output logic             rd_written,
  output logic [9:0][63:0] capture,
  output logic             bist_dout_valid,
  output logic             busy
);

  // ==========================================================================
  // Request
  // ==========================================================================

  logic       accept;
  logic [2:0] sram;
  logic [6:0] base;

  row_map u_row_map (
    .row  (rd_row),
    .sram (sram),
    .base (base)
  );

  // A request without a draining block returns zero data, not written
  assign accept     = rd_req && host_rst_n;
  assign read_valid = accept && block_ready && !bist_active;
  assign read_addr  = {base + {5'd0, rd_word[4:3]}, rd_word[2:0]};
  assign read_macro = read_valid ? ({5'd0, 5'b00001 << sram} << (block_id ? 5 : 0)) : 10'd0;

  // ==========================================================================
  // Return pipeline
  // ==========================================================================

  logic [3:1] valid;
  logic [3:1] written;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid      <= 3'd0;
      written    <= 3'd0;
      rd_valid   <= 1'b0;
      rd_written <= 1'b0;
    end else begin
      valid      <= {valid[2:1], accept};
      written    <= {written[2:1], read_valid && lookup_written};
      rd_valid   <= valid[3];
      rd_written <= written[3];
    end
  end

  assign busy = |valid;

  // ==========================================================================
  // Capture flops
  // ==========================================================================

  logic [9:0] functional_capture;
  logic [9:0] bist_capture;
  logic [9:0] select;
  logic [9:0] capture_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      functional_capture <= 10'd0;
      bist_capture       <= 10'd0;
      select             <= 10'd0;
      bist_dout_valid    <= 1'b0;
    end else begin
      functional_capture <= pin_ren;
      bist_capture       <= pin_bist_read;
      select             <= functional_capture;
      bist_dout_valid    <= &bist_capture;
    end
  end

  // Each macro's output is caught in the cycle after its read
  for (genvar m = 0; m < 10; m++) begin : gen_capture
    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (functional_capture[m] || bist_capture[m]),
      .test_en   (test_en),
      .gated_clk (capture_clk[m])
    );

    logic [63:0] captured;

    always_ff @(posedge capture_clk[m]) begin
      captured <= dout[m];
    end

    assign capture[m] = captured;
  end

  // ==========================================================================
  // Output mux
  // ==========================================================================

  logic [63:0] selected;
  logic        data_clk;

  always_comb begin
    selected = 64'd0;
    for (int m = 0; m < 10; m++) begin
      selected = selected | (select[m] ? capture[m] : 64'd0);
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (valid[3]),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    rd_data <= selected;
  end

endmodule

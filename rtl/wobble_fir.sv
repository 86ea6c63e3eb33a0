// ============================================================================
// wobble_fir.sv   Symmetric band-pass FIR of the wobble channel
// ============================================================================

module wobble_fir #(
  parameter int TAPS = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               step_a,
  input  logic               step_b,
  input  logic signed [7:0]  sample_in,
  input  logic               pit_in,
  input  logic [11:0][11:0]  coef,
  output logic signed [11:0] y,
  output logic               y_pit
);

  localparam int HALF   = TAPS / 2;
  localparam int GROUPS = (HALF + 3) / 4;

  // ==========================================================================
  // Step clocks
  // ==========================================================================

  logic clk_a;
  logic clk_b;

  clock_gate u_gate_a (
    .clk       (clk),
    .enable    (step_a),
    .test_en   (test_en),
    .gated_clk (clk_a)
  );

  clock_gate u_gate_b (
    .clk       (clk),
    .enable    (step_b),
    .test_en   (test_en),
    .gated_clk (clk_b)
  );

  // ==========================================================================
  // Delay line
  // ==========================================================================

  logic signed [7:0] line [TAPS];
  logic [HALF:0]     pit_line;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        line[k] <= '0;
      end
      pit_line <= '0;
    end else begin
      line[0] <= sample_in;
      for (int k = 1; k < TAPS; k++) begin
        line[k] <= line[k-1];
      end
      pit_line <= {pit_line[HALF-1:0], pit_in};
    end
  end

  // ==========================================================================
  // Pre-adder of the symmetric pairs
  // ==========================================================================

  logic signed [8:0] pair [HALF];
  logic              pit_pair;

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HALF; k++) begin
        pair[k] <= '0;
      end
      pit_pair <= 1'b0;
    end else begin
      for (int k = 0; k < HALF; k++) begin
        pair[k] <= {line[k][7], line[k]} + {line[TAPS-1-k][7], line[TAPS-1-k]};
      end
      pit_pair <= pit_line[HALF];
    end
  end

  // ==========================================================================
  // Coefficient multipliers
  // ==========================================================================

  logic signed [20:0] product [HALF];
  logic               pit_product;

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < HALF; k++) begin
        product[k] <= '0;
      end
      pit_product <= 1'b0;
    end else begin
      for (int k = 0; k < HALF; k++) begin
        product[k] <= pair[k] * $signed(coef[k]);
      end
      pit_product <= pit_pair;
    end
  end

  // ==========================================================================
  // Group sums of four products
  // ==========================================================================

  logic signed [22:0] group_next [GROUPS];
  logic signed [22:0] group_sum  [GROUPS];
  logic               pit_group;

  always_comb begin
    for (int j = 0; j < GROUPS; j++) begin
      group_next[j] = '0;
      for (int i = 0; i < 4; i++) begin
        if (4 * j + i < HALF) begin
          group_next[j] = group_next[j] + 23'(product[4*j+i]);
        end
      end
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < GROUPS; j++) begin
        group_sum[j] <= '0;
      end
      pit_group <= 1'b0;
    end else begin
      for (int j = 0; j < GROUPS; j++) begin
        group_sum[j] <= group_next[j];
      end
      pit_group <= pit_product;
    end
  end

  // ==========================================================================
  // Output rounding and saturation
  // ==========================================================================

  logic signed [24:0] total;
  logic signed [14:0] scaled;
  logic signed [11:0] y_next;

  always_comb begin
    total = 25'sd512;
    for (int j = 0; j < GROUPS; j++) begin
      total = total + 25'(group_sum[j]);
    end
    scaled = total[24:10];
    if (scaled > 15'sd2047) begin
      y_next = 12'sd2047;
    end else if (scaled < -15'sd2048) begin
      y_next = -12'sd2048;
    end else begin
      y_next = scaled[11:0];
    end
  end

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      y     <= '0;
      y_pit <= 1'b0;
    end else begin
      y     <= y_next;
      y_pit <= pit_group;
    end
  end

endmodule

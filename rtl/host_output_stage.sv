// ============================================================================
// host_output_stage.sv   Host output registers on clk_div
// ============================================================================

module host_output_stage (
  input  logic        clk_div,
  input  logic        rst_div_n,
  input  logic [15:0] tx_data,
  input  logic        tx_valid,
  input  logic        tx_start,
  output logic [15:0] ho_data,
  output logic        ho_valid,
  output logic        ho_start
);

  // Inputs are launched on clk one core period before this edge and held across it
  always_ff @(posedge clk_div or negedge rst_div_n) begin
    if (!rst_div_n) begin
      ho_data  <= '0;
      ho_valid <= 1'b0;
      ho_start <= 1'b0;
    end else begin
      ho_data  <= tx_data;
      ho_valid <= tx_valid;
      ho_start <= tx_start;
    end
  end

endmodule

// ============================================================================
// pi_syndrome.sv   PI syndromes S0 to S9 of one row
// ============================================================================

module pi_syndrome (
  input  logic       byte_clk,
  input  logic       row_start,
  input  logic [7:0] data,
  output logic       error
);

  logic [9:0][7:0] syndrome;

  // alpha^0 to alpha^9 over the polynomial 0x11D
  localparam logic [9:0][7:0] ALPHA_POWER = {
    8'h3A, 8'h1D, 8'h80, 8'h40, 8'h20, 8'h10, 8'h08, 8'h04, 8'h02, 8'h01
  };

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  // Product with a constant, which synthesis reduces to an XOR network
  function automatic logic [7:0] multiply(input logic [7:0] value, input logic [7:0] factor);
    logic [7:0] product;
    logic [7:0] term;
    product = 8'h00;
    term    = value;
    for (int i = 0; i < 8; i++) begin
      if (factor[i]) begin
        product = product ^ term;
      end
      term = times_alpha(term);
    end
    return product;
  endfunction

  // Horner step per byte, byte 0 is the highest power. The clock pulses
  // only for accepted bytes.
  always_ff @(posedge byte_clk) begin
    for (int j = 0; j < 10; j++) begin
      syndrome[j] <= (row_start ? 8'h00 : multiply(syndrome[j], ALPHA_POWER[j])) ^ data;
    end
  end

  assign error = |syndrome;

endmodule

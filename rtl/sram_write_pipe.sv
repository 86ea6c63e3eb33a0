// ============================================================================
// sram_write_pipe.sv   First write stage, row to macro and address
// ============================================================================

module sram_write_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        request,
  input  logic        request_block,
  input  logic [7:0]  request_row,
  input  logic [4:0]  request_word,
  input  logic [63:0] request_data,
  input  logic        request_row_done,
  output logic        write_valid,
  output logic [9:0]  write_macro,
  output logic [9:0]  write_addr,
  output logic [63:0] write_data,
  output logic        write_row_done,
  output logic        write_block,
  output logic [7:0]  write_row
);

  logic [2:0] sram;
  logic [6:0] base;
  logic [9:0] macro_select;
  logic [9:0] address;
  logic       data_clk;

  row_map u_row_map (
    .row  (request_row),
    .sram (sram),
    .base (base)
  );

  // Row r, word w: macro block*5 + r/42, address (r%42)*24 + w
  assign address      = {base + {5'd0, request_word[4:3]}, request_word[2:0]};
  assign macro_select = {5'd0, 5'b00001 << sram} << (request_block ? 5 : 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      write_macro    <= macro_select;
      write_addr     <= address;
      write_row_done <= request_row_done;
      write_block    <= request_block;
      write_row      <= request_row;
    end
  end

  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (request),
    .test_en   (test_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data <= request_data;
  end

endmodule

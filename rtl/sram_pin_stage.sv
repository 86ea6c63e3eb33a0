// ============================================================================
// sram_pin_stage.sv   Macro pin registers per group and BIST drivers
// ============================================================================

module sram_pin_stage (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            bist_active,
  input  logic            write_valid,
  input  logic [9:0]      write_macro,
  input  logic [9:0]      write_addr,
  input  logic [63:0]     write_data,
  input  logic            write_row_done,
  input  logic            write_block,
  input  logic [7:0]      write_row,
  input  logic            read_valid,
  input  logic [9:0]      read_macro,
  input  logic [9:0]      read_addr,
  input  logic            bist_en,
  input  logic            bist_men,
  input  logic            bist_wen,
  input  logic            bist_ren,
  input  logic [9:0]      bist_addr,
  input  logic [63:0]     bist_din,
  output logic [9:0]      men,
  output logic [9:0]      wen,
  output logic [9:0]      ren,
  output logic [9:0][9:0] addr,
  output logic [9:0][63:0] din,
  output logic [9:0]      pin_bist_en,
  output logic [9:0]      pin_bist_men,
  output logic [9:0]      pin_bist_wen,
  output logic [9:0]      pin_bist_ren,
  output logic [9:0][9:0] pin_bist_addr,
  output logic [9:0][63:0] pin_bist_din,
  output logic            row_written,
  output logic            row_written_block,
  output logic [7:0]      row_written_row,
  output logic            busy
);

  // Macros 0 to 5 stand in the south comb, 6 to 9 in the east arm.
  // Block A is macros 0 to 4, block B macro 5 and the east arm.
  localparam logic [9:0] COMB_GROUP = 10'b00_0011_1111;
  localparam logic [9:0] EAST_GROUP = 10'b11_1100_0000;
  localparam logic [9:0] BLOCK_A    = 10'b00_0001_1111;
  localparam logic [9:0] BLOCK_B    = 10'b11_1110_0000;

  // ==========================================================================
  // Enables per macro
  // ==========================================================================

  logic [9:0] write_select;
  logic [9:0] read_select;

  assign write_select = (write_valid && !bist_active) ? write_macro : 10'd0;
  assign read_select  = (read_valid && !bist_active) ? read_macro : 10'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men <= 10'd0;
      wen <= 10'd0;
      ren <= 10'd0;
    end else begin
      men <= write_select | read_select;
      wen <= write_select;
      ren <= read_select;
    end
  end

  // Row flag and block completion follow the last word to the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_written       <= 1'b0;
      row_written_block <= 1'b0;
      row_written_row   <= 8'd0;
    end else begin
      row_written <= write_valid && write_row_done && !bist_active;
      if (write_valid) begin
        row_written_block <= write_block;
        row_written_row   <= write_row;
      end
    end
  end

  assign busy = |men || row_written;

  // Selects that were never reset are not checked
  ports_apart : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    $isunknown({write_select, read_select}) || (write_select & read_select) == 10'd0);

  // ==========================================================================
  // Addresses per block and group
  // ==========================================================================

  logic       read_a;
  logic       read_b;
  logic       write_a;
  logic       write_b;
  logic [9:0] address_a;
  logic [9:0] address_b_comb;
  logic [9:0] address_b_east;

  assign read_a  = |(read_select & BLOCK_A);
  assign read_b  = |(read_select & BLOCK_B);
  assign write_a = |(write_select & BLOCK_A);
  assign write_b = |(write_select & BLOCK_B);

  // Reads and writes never meet in one block, so each block register takes
  // the read address when the host reads it and the write address otherwise.
  always_ff @(posedge clk) begin
    if (read_a) begin
      address_a <= read_addr;
    end else if (write_a) begin
      address_a <= write_addr;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (read_b) begin
      address_b_comb <= read_addr;
    end else if (write_b) begin
      address_b_comb <= write_addr;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (read_b) begin
      address_b_east <= read_addr;
    end else if (write_b) begin
      address_b_east <= write_addr;
    end
  end

  // ==========================================================================
  // Write data per group
  // ==========================================================================

  logic        comb_clk;
  logic        east_clk;
  logic [63:0] data_comb;
  logic [63:0] data_east;

  clock_gate u_comb_gate (
    .clk       (clk),
    .enable    (|(write_select & COMB_GROUP)),
    .test_en   (test_en),
    .gated_clk (comb_clk)
  );

  clock_gate u_east_gate (
    .clk       (clk),
    .enable    (|(write_select & EAST_GROUP)),
    .test_en   (test_en),
    .gated_clk (east_clk)
  );

  (* keep *)
  always_ff @(posedge comb_clk) begin
    data_comb <= write_data;
  end

  (* keep *)
  always_ff @(posedge east_clk) begin
    data_east <= write_data;
  end

  // ==========================================================================
  // BIST drivers per group
  // ==========================================================================

  logic [1:0]       group_en;
  logic [1:0]       group_men;
  logic [1:0]       group_wen;
  logic [1:0]       group_ren;
  logic [1:0][9:0]  group_addr;
  logic [1:0][63:0] group_din;
  logic [1:0]       group_clk;

  for (genvar g = 0; g < 2; g++) begin : gen_bist_group
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_en[g]  <= 1'b0;
        group_men[g] <= 1'b0;
        group_wen[g] <= 1'b0;
        group_ren[g] <= 1'b0;
      end else begin
        group_en[g]  <= bist_en;
        group_men[g] <= bist_men;
        group_wen[g] <= bist_wen;
        group_ren[g] <= bist_ren;
      end
    end

    clock_gate u_bist_gate (
      .clk       (clk),
      .enable    (bist_active),
      .test_en   (test_en),
      .gated_clk (group_clk[g])
    );

    (* keep *)
    always_ff @(posedge group_clk[g]) begin
      group_addr[g] <= bist_addr;
      group_din[g]  <= bist_din;
    end
  end

  // ==========================================================================
  // Pins
  // ==========================================================================

  always_comb begin
    for (int m = 0; m < 10; m++) begin
      if (m < 5) begin
        addr[m] = address_a;
      end else if (m == 5) begin
        addr[m] = address_b_comb;
      end else begin
        addr[m] = address_b_east;
      end
      din[m]           = COMB_GROUP[m] ? data_comb : data_east;
      pin_bist_en[m]   = group_en[EAST_GROUP[m]];
      pin_bist_men[m]  = group_men[EAST_GROUP[m]];
      pin_bist_wen[m]  = group_wen[EAST_GROUP[m]];
      pin_bist_ren[m]  = group_ren[EAST_GROUP[m]];
      pin_bist_addr[m] = group_addr[EAST_GROUP[m]];
      pin_bist_din[m]  = group_din[EAST_GROUP[m]];
    end
  end

endmodule

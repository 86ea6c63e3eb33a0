// ============================================================================
// sector_control.sv   Data ID check and sector placement
// ============================================================================

module sector_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        byte_valid,
  input  logic        byte_start,
  input  logic [3:0]  byte_row,
  input  logic [7:0]  byte_pos,
  input  logic [7:0]  byte_data,
  input  logic        byte_erasure,
  input  logic [3:0]  row,
  input  logic        filling,
  input  logic        filling_block,
  input  logic [1:0]  empty,
  output logic        open_request,
  output logic        open_block,
  output logic        discard_request,
  output logic        close_request,
  output logic        dropped,
  output logic        write_enable,
  output logic        write_block,
  output logic [7:0]  write_row,
  output logic        ied_error
);

  function automatic logic [7:0] times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  // ==========================================================================
  // Data ID and IED
  // ==========================================================================

  logic        id_byte;
  logic        id_last;
  logic [7:0]  id_parity;
  logic [7:0]  id_horner;
  logic        id_erased;
  logic [7:0]  parity_next;
  logic [7:0]  horner_next;
  logic        erased_next;
  logic [23:0] id_number;
  logic        id_event;
  logic        id_good;

  // ID(1) as a running sum and ID(alpha) by Horner over bytes 0 to 5 of row 0.
  // An erased byte has no known value, so it fails the check whatever the sums.
  assign id_byte     = byte_valid && byte_row == 4'd0 && byte_pos < 8'd6;
  assign id_last     = byte_valid && byte_row == 4'd0 && byte_pos == 8'd5;
  assign parity_next = (byte_start ? 8'h00 : id_parity) ^ byte_data;
  assign horner_next = (byte_start ? 8'h00 : times_alpha(id_horner)) ^ byte_data;
  assign erased_next = (byte_start ? 1'b0 : id_erased) | byte_erasure;

  logic id_clk;

  clock_gate u_id_gate (
    .clk       (clk),
    .enable    (id_byte),
    .test_en   (test_en),
    .gated_clk (id_clk)
  );

  always_ff @(posedge id_clk) begin
    id_parity <= parity_next;
    id_horner <= horner_next;
    id_erased <= erased_next;
    if (byte_pos >= 8'd1 && byte_pos <= 8'd3) begin
      id_number <= {id_number[15:0], byte_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      id_event <= 1'b0;
      id_good  <= 1'b0;
    end else begin
      id_event <= id_last;
      if (id_last) begin
        id_good <= parity_next == 8'h00 && horner_next == 8'h00 && !erased_next;
      end
    end
  end

  // ==========================================================================
  // Sector decision
  // ==========================================================================

  logic [23:0] expected;
  logic        expected_valid;
  logic [3:0]  last_position;
  logic        dropping;
  logic        sector_active;
  logic [3:0]  position;

  logic        usable;
  logic [23:0] number;
  logic        mismatch;
  logic        still_open;
  logic        close_now;
  logic        keep_open;
  logic [3:0]  sector;
  logic [1:0]  empty_now;
  logic        can_open;

  // A block whose last sector was at position 15 closes before the number is
  // compared, so a jump after a lost PO row still delivers the whole block.
  assign usable     = id_good || expected_valid;
  assign number     = id_good ? id_number : expected;
  assign close_now  = filling && last_position == 4'd15;
  assign mismatch   = filling && !close_now && id_good && id_number != expected;
  assign still_open = filling && !mismatch && !close_now;
  assign keep_open  = still_open;
  assign sector     = number[3:0];
  assign empty_now  = empty | (mismatch ? (filling_block ? 2'b10 : 2'b01) : 2'b00);
  assign can_open   = sector == 4'd0 && empty_now != 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expected        <= 24'd0;
      expected_valid  <= 1'b0;
      last_position   <= 4'd0;
      dropping        <= 1'b0;
      sector_active   <= 1'b0;
      position        <= 4'd0;
      ied_error       <= 1'b0;
      open_request    <= 1'b0;
      open_block      <= 1'b0;
      discard_request <= 1'b0;
      close_request   <= 1'b0;
      dropped         <= 1'b0;
    end else begin
      open_request    <= 1'b0;
      discard_request <= 1'b0;
      close_request   <= 1'b0;
      dropped         <= 1'b0;

      // Rows of a new sector wait for its Data ID
      if (byte_valid && byte_start && byte_row == 4'd0) begin
        sector_active <= 1'b0;
      end

      if (id_event) begin
        ied_error <= !id_good;
        if (!usable) begin
          sector_active <= 1'b0;
        end else begin
          expected        <= number + 24'd1;
          expected_valid  <= 1'b1;
          discard_request <= mismatch;
          close_request   <= close_now;
          position        <= sector;
          if (keep_open) begin
            sector_active <= 1'b1;
            last_position <= sector;
          end else if (can_open) begin
            sector_active <= 1'b1;
            last_position <= sector;
            dropping      <= 1'b0;
            open_request  <= 1'b1;
            open_block    <= !empty_now[0];
          end else if (sector == 4'd0 || dropping) begin
            sector_active <= 1'b0;
            dropping      <= 1'b1;
            dropped       <= 1'b1;
          end else begin
            sector_active <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Write context
  // ==========================================================================

  // Data rows of sector s go to rows 12s to 12s+11, its PO row to row 192+s
  always_ff @(posedge clk) begin
    write_row <= (row == 4'd12) ? {4'hC, position} : {1'b0, position, 3'd0} + {2'd0, position, 2'd0} + {4'd0, row};
  end

  assign write_enable = sector_active && filling;
  assign write_block  = filling_block;

endmodule

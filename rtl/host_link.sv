// ============================================================================
// host_link.sv   Host packet scheduler and output transfers
// ============================================================================

module host_link (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             host_rst_n,
  input  logic             div_phase,
  input  logic             test_en,
  input  logic             clk_div,
  input  logic             rst_div_n,
  input  logic             block_ready,
  input  logic             block_id,
  input  logic [3:0]       block_seq,
  input  logic             rd_valid,
  input  logic [63:0]      rd_data,
  input  logic             rd_written,
  output logic             rd_req,
  output logic [7:0]       rd_row,
  output logic [4:0]       rd_word,
  output logic             block_done,
  output logic             block_started,
  input  logic             pause,
  input  logic             addr_event,
  input  logic [23:0]      address,
  input  logic [7:0]       aux,
  input  logic [7:0]       aflags,
  input  logic             status_req,
  input  logic [7:0][15:0] status_words,
  output logic             status_taken,
  output logic [15:0]      ho_data,
  output logic             ho_valid,
  output logic             ho_start
);

  import efmd_pkg::*;

  typedef enum logic [1:0] {
    KIND_ROW,
    KIND_ADDRESS,
    KIND_STATUS
  } kind_t;

  // ==========================================================================
  // Row reader
  // ==========================================================================

  logic        consume;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_written;
  logic [7:0]  reader_row;
  logic        reader_block_id;
  logic [3:0]  reader_block_seq;

  host_row_reader u_reader (
    .clk           (clk),
    .host_rst_n    (host_rst_n),
    .test_en       (test_en),
    .block_ready   (block_ready),
    .block_id      (block_id),
    .block_seq     (block_seq),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_written    (rd_written),
    .rd_req        (rd_req),
    .rd_row        (rd_row),
    .rd_word       (rd_word),
    .block_done    (block_done),
    .consume       (consume),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_written  (head_written),
    .row           (reader_row),
    .row_block_id  (reader_block_id),
    .row_block_seq (reader_block_seq)
  );

  // ==========================================================================
  // Pending requests
  // ==========================================================================

  logic        slot;
  logic        running;
  logic        busy;
  logic [2:0]  status_pending;
  logic        address_pending;
  logic        start_status;
  logic        start_address;
  logic        start_row;

  // One transfer slot per clk_div period. Slot registers change on the clk edge where clk_div falls,
  // so they are stable for a full clk period before each rising clk_div edge.
  assign slot = ~div_phase;

  // No packet starts in reset; the STATUS count is not cleared by the host soft reset
  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign start_status  = running & slot & ~busy & (status_pending != 3'd0);
  assign start_address = running & slot & ~busy & (status_pending == 3'd0) & address_pending;
  assign start_row     = running & slot & ~busy & (status_pending == 3'd0) & ~address_pending & ~pause & head_valid;
  assign status_taken  = start_status;
  assign block_started = start_row & (reader_row == 8'd0);

  // STATUS commands are counted on the chip reset, so one given during a host soft reset is answered after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_pending <= '0;
    end else if (status_req && !start_status) begin
      if (status_pending != 3'd7) begin
        status_pending <= status_pending + 3'd1;
      end
    end else if (start_status && !status_req) begin
      status_pending <= status_pending - 3'd1;
    end
  end

  // Newest address event only
  logic        address_clk;
  logic [39:0] address_held;

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      address_pending <= 1'b0;
    end else if (addr_event) begin
      address_pending <= 1'b1;
    end else if (start_address) begin
      address_pending <= 1'b0;
    end
  end

  clock_gate u_address_gate (
    .clk       (clk),
    .enable    (addr_event),
    .test_en   (test_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_held <= {aflags, address, aux};
  end

  // ==========================================================================
  // Packet snapshot
  // ==========================================================================

  // Status words T1..T8, or the address packet in words 0..2 (aflags in word 2)
  logic             snapshot_clk;
  logic [7:0][15:0] snapshot;

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (start_status | start_address),
    .test_en   (test_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (start_status) begin
      snapshot[2:0] <= status_words[2:0];
    end else begin
      snapshot[0] <= address_held[31:16];
      snapshot[1] <= address_held[15:0];
      snapshot[2] <= {8'h00, address_held[39:32]};
    end
    snapshot[7:3] <= status_words[7:3];
  end

  // ==========================================================================
  // Packet sequencing, on the slot clock
  // ==========================================================================

  logic        slot_clk;
  kind_t       kind;
  logic [6:0]  index;
  logic [4:0]  seq;
  logic [1:0]  sub;
  logic [7:0]  row;
  logic        row_block_id;
  logic [3:0]  row_block_seq;
  logic        row_written;
  logic        last;
  logic        word_end;

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (slot),
    .test_en   (test_en),
    .gated_clk (slot_clk)
  );

  always_comb begin
    case (kind)
      KIND_ROW:     last = (index == 7'(ROW_TRANSFERS - 1));
      KIND_ADDRESS: last = (index == 7'(ADDRESS_TRANSFERS - 1));
      default:      last = (index == 7'(STATUS_TRANSFERS - 1));
    endcase
  end

  // Header word ends after T1, the final word 22 after its three data transfers, other words after four
  always_comb begin
    if (seq == 5'd0) begin
      word_end = (sub == 2'd1);
    end else if (seq == 5'(ROW_WORDS)) begin
      word_end = (sub == 2'd2);
    end else begin
      word_end = (sub == 2'd3);
    end
  end

  assign consume = slot & busy & (kind == KIND_ROW) & word_end;

  always_ff @(posedge slot_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      busy          <= 1'b0;
      kind          <= KIND_ROW;
      index         <= '0;
      seq           <= '0;
      sub           <= '0;
      row           <= '0;
      row_block_id  <= 1'b0;
      row_block_seq <= '0;
      row_written   <= 1'b0;
    end else if (busy) begin
      index <= index + 7'd1;
      if (last) begin
        busy <= 1'b0;
      end
      if (word_end) begin
        seq <= seq + 5'd1;
        sub <= '0;
      end else begin
        sub <= sub + 2'd1;
      end
    end else begin
      index <= '0;
      seq   <= '0;
      sub   <= '0;
      if (start_status) begin
        busy <= 1'b1;
        kind <= KIND_STATUS;
      end else if (start_address) begin
        busy <= 1'b1;
        kind <= KIND_ADDRESS;
      end else if (start_row) begin
        busy          <= 1'b1;
        kind          <= KIND_ROW;
        row           <= reader_row;
        row_block_id  <= reader_block_id;
        row_block_seq <= reader_block_seq;
        row_written   <= head_written;
      end
    end
  end

  // ==========================================================================
  // Transfer word
  // ==========================================================================

  logic [15:0] pair;
  logic [15:0] row_word;
  logic [15:0] packet_word;

  // Bytes 2j and 2j+1 of a 64-bit row word go out as [15:8] and [7:0]
  always_comb begin
    pair = {head_data[16 * sub +: 8], head_data[16 * sub + 8 +: 8]};
  end

  // Rows never written go out with fixed fill values
  always_comb begin
    if (index == 7'd0) begin
      row_word = {row, row_block_seq, ~row_written, row_block_id,
                  row_written & head_data[57], row_written & head_data[56]};
    end else if (index == 7'd1) begin
      row_word = {row_written ? head_data[55:48] : 8'hFF, 8'h00};
    end else if (!row_written) begin
      row_word = (seq == 5'd1) ? 16'hFFFF : 16'h0000;
    end else begin
      row_word = pair;
    end
  end

  always_comb begin
    if (kind == KIND_ROW) begin
      packet_word = row_word;
    end else if (index != 7'd0) begin
      packet_word = snapshot[index[2:0] - 3'd1];
    end else if (kind == KIND_ADDRESS) begin
      packet_word = {HDR_ADDRESS, snapshot[2][7:0]};
    end else begin
      packet_word = {HDR_STATUS, 8'h00};
    end
  end

  logic [15:0] tx_data;
  logic        tx_valid;
  logic        tx_start;

  always_ff @(posedge slot_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      tx_data  <= '0;
      tx_valid <= 1'b0;
      tx_start <= 1'b0;
    end else begin
      tx_data  <= busy ? packet_word : 16'h0000;
      tx_valid <= busy;
      tx_start <= busy & (index == 7'd0);
    end
  end

  // ==========================================================================
  // Output stage (clk_div)
  // ==========================================================================

  host_output_stage u_output (
    .clk_div   (clk_div),
    .rst_div_n (rst_div_n),
    .tx_data   (tx_data),
    .tx_valid  (tx_valid),
    .tx_start  (tx_start),
    .ho_data   (ho_data),
    .ho_valid  (ho_valid),
    .ho_start  (ho_start)
  );

endmodule

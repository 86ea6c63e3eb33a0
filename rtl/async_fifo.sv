// ============================================================================
// async_fifo.sv   Eight-entry front-end FIFO with Gray pointers
// ============================================================================

module async_fifo (
  input  logic        clk_write,
  input  logic        rst_write_n,
  input  logic        flush,
  input  logic        push,
  input  logic [16:0] write_data,
  output logic        full,
  input  logic        clk_read,
  input  logic        rst_read_n,
  input  logic        pop,
  output logic        empty,
  output logic [16:0] read_data,
  input  logic        test_en
);

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [3:0] write_bin;
  logic [3:0] write_gray;
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] write_bin_next;
  logic       write;

  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'b0000)) u_read_ptr_sync (
    .clk   (clk_write),
    .rst_n (rst_write_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign full           = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});
  assign write          = push & ~flush & ~full;
  assign write_bin_next = write_bin + 4'd1;

  // Flush holds the pointer at zero and drops every word
  always_ff @(posedge clk_write or negedge rst_write_n) begin
    if (!rst_write_n) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (flush) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // ==========================================================================
  // Storage, one clock gate per entry
  // ==========================================================================

  logic [7:0][16:0] entry;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic        entry_clk;
    logic [16:0] value;

    clock_gate u_gate (
      .clk       (clk_write),
      .enable    (write & (write_bin[2:0] == 3'(i))),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[i] = value;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [3:0] read_bin;
  logic [3:0] write_gray_sync;
  logic [3:0] read_bin_next;

  sync_2ff #(.WIDTH(4), .RESET_VALUE(4'b0000)) u_write_ptr_sync (
    .clk   (clk_read),
    .rst_n (rst_read_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign empty         = (read_gray == write_gray_sync);
  assign read_bin_next = read_bin + 4'd1;

  always_ff @(posedge clk_read or negedge rst_read_n) begin
    if (!rst_read_n) begin
      read_bin  <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  // Entries cross unsynchronized; the synchronized write pointer guarantees they are settled
  assign read_data = entry[read_bin[2:0]];

endmodule

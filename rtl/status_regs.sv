// ============================================================================
// status_regs.sv   Sticky status flags and event counters
// ============================================================================

module status_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              fifo_overflow,
  input  logic              bist_refused,
  input  logic              cmd_dropped,
  input  logic              bad_cmd,
  input  logic              good_cmd,
  input  logic              idle,
  input  logic              status_taken,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [9:0]        bist_fail_map,
  input  logic              decode_soft,
  input  logic              host_soft,
  input  logic              sync_locked,
  input  logic [15:0]       dropped_sectors,
  input  logic [7:0]        discarded_blocks,
  input  logic [7:0]        completed_blocks,
  output logic [7:0][15:0]  status_words
);

  logic        overflow_flag;
  logic        refused_flag;
  logic        dropped_flag;
  logic        bad_flag;
  logic [7:0]  bad_count;
  logic [7:0]  good_count;
  logic [23:0] idle_count;
  logic [23:0] cycle_count;

  // Sticky flags, cleared by the snapshot; a new event wins over the clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_flag <= 1'b0;
      refused_flag  <= 1'b0;
      dropped_flag  <= 1'b0;
      bad_flag      <= 1'b0;
    end else begin
      overflow_flag <= fifo_overflow | (overflow_flag & ~status_taken);
      refused_flag  <= bist_refused  | (refused_flag  & ~status_taken);
      dropped_flag  <= cmd_dropped   | (dropped_flag  & ~status_taken);
      bad_flag      <= bad_cmd       | (bad_flag      & ~status_taken);
    end
  end

  // Command counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_count  <= '0;
      good_count <= '0;
    end else begin
      if (bad_cmd) begin
        bad_count <= bad_count + 8'd1;
      end
      if (good_cmd) begin
        good_count <= good_count + 8'd1;
      end
    end
  end

  // Idle and cycle counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count  <= '0;
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 24'd1;
      if (idle) begin
        idle_count <= idle_count + 24'd1;
      end
    end
  end

  // Status packet words T1 to T8
  assign status_words[0] = {6'b0, bist_running, bad_flag, dropped_flag, sync_locked,
                            host_soft, decode_soft, refused_flag, bist_fail, bist_done, overflow_flag};
  assign status_words[1] = {6'b0, bist_fail_map};
  assign status_words[2] = dropped_sectors;
  assign status_words[3] = {discarded_blocks, completed_blocks};
  assign status_words[4] = {idle_count[23:16], cycle_count[23:16]};
  assign status_words[5] = idle_count[15:0];
  assign status_words[6] = cycle_count[15:0];
  assign status_words[7] = {bad_count, good_count};

endmodule

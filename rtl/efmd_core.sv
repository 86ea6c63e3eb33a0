// ============================================================================
// efmd_core.sv   Decoder core: units, clocks, resets and status
// ============================================================================

module efmd_core (
  input  logic        clk,
  input  logic        fe_clk,
  input  logic        hc_clk,
  input  logic        rst_n,
  input  logic        hc_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  fe_bits,
  input  logic [7:0]  fe_wob,
  input  logic        fe_lpp,
  input  logic        hc_valid,
  input  logic [3:0]  hc_data,
  output logic        ho_clk,
  output logic [15:0] ho_data,
  output logic        ho_valid,
  output logic        ho_start,
  output logic [15:0] scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_div;
  logic div_phase;
  logic rst_core_n;
  logic rst_fe_n;
  logic rst_hc_n;
  logic rst_div_n;
  logic decode_rst_n;
  logic host_rst_n;
  logic decode_soft;
  logic host_soft;
  logic decode_soft_req;
  logic host_soft_req;
  logic hold_resets;

  // BIST holds both paths in reset until its ports have switched back
  assign decode_soft = decode_soft_req | hold_resets;
  assign host_soft   = host_soft_req | hold_resets;

  clock_reset u_clk (
    .clk          (clk),
    .clk_fe       (fe_clk),
    .clk_hc       (hc_clk),
    .rst_n        (rst_n),
    .hc_rst_n     (hc_rst_n),
    .test_mode    (test_mode),
    .decode_soft  (decode_soft),
    .host_soft    (host_soft),
    .clk_div      (clk_div),
    .ho_clk       (ho_clk),
    .div_phase    (div_phase),
    .rst_core_n   (rst_core_n),
    .rst_fe_n     (rst_fe_n),
    .rst_hc_n     (rst_hc_n),
    .rst_div_n    (rst_div_n),
    .decode_rst_n (decode_rst_n),
    .host_rst_n   (host_rst_n)
  );

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic              step;
  logic [3:0]        nibble;
  logic              sample_valid;
  logic signed [7:0] wob_sample;
  logic              lpp;
  logic              idle;
  logic              fifo_overflow;

  fe_capture u_fe (
    .clk_fe       (fe_clk),
    .rst_fe_n     (rst_fe_n),
    .fe_bits      (fe_bits),
    .fe_wob       (fe_wob),
    .fe_lpp       (fe_lpp),
    .clk          (clk),
    .rst_n        (rst_core_n),
    .decode_rst_n (decode_rst_n),
    .test_mode    (test_mode),
    .test_en      (scan_en),
    .step         (step),
    .nibble       (nibble),
    .sample_valid (sample_valid),
    .wob_sample   (wob_sample),
    .lpp          (lpp),
    .idle         (idle),
    .overflow     (fifo_overflow)
  );

  // ==========================================================================
  // Command port and configuration
  // ==========================================================================

  logic [1:0]        tolerance;
  logic              disc_minus_r;
  logic              pause;
  logic [23:0]       nco_freq;
  logic [3:0]        kp_shift;
  logic [3:0]        ki_shift;
  logic [11:0][11:0] fir_coef;
  logic              status_req;
  logic              bist_start;
  logic              good_cmd;
  logic              bad_cmd;
  logic              cmd_dropped;

  cmd_port u_cmd (
    .clk_hc          (hc_clk),
    .rst_hc_n        (rst_hc_n),
    .hc_valid        (hc_valid),
    .hc_data         (hc_data),
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_en         (scan_en),
    .tolerance       (tolerance),
    .disc_minus_r    (disc_minus_r),
    .pause           (pause),
    .nco_freq        (nco_freq),
    .kp_shift        (kp_shift),
    .ki_shift        (ki_shift),
    .fir_coef        (fir_coef),
    .decode_soft_req (decode_soft_req),
    .host_soft_req   (host_soft_req),
    .status_req      (status_req),
    .bist_start      (bist_start),
    .good_cmd        (good_cmd),
    .bad_cmd         (bad_cmd),
    .cmd_dropped     (cmd_dropped)
  );

  // ==========================================================================
  // Wobble channel
  // ==========================================================================

  logic        addr_event;
  logic [23:0] address;
  logic [7:0]  aux;
  logic [7:0]  aflags;

  wobble_channel u_wob (
    .clk          (clk),
    .rst_n        (decode_rst_n),
    .test_en      (scan_en),
    .step         (step),
    .sample_valid (sample_valid),
    .wob_sample   (wob_sample),
    .lpp          (lpp),
    .disc_minus_r (disc_minus_r),
    .nco_freq     (nco_freq),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .fir_coef     (fir_coef),
    .addr_event   (addr_event),
    .address      (address),
    .aux          (aux),
    .aflags       (aflags)
  );

  // ==========================================================================
  // Data channel: sync search and EFMPlus decoding
  // ==========================================================================

  logic        word_valid;
  logic [15:0] word;
  logic [6:0]  word_index;
  logic [4:0]  frame_index;
  logic        sync_locked;

  sync_search u_sync (
    .clk         (clk),
    .rst_n       (decode_rst_n),
    .step        (step),
    .nibble      (nibble),
    .tolerance   (tolerance),
    .word_valid  (word_valid),
    .word        (word),
    .word_index  (word_index),
    .frame_index (frame_index),
    .locked      (sync_locked)
  );

  logic       byte_valid;
  logic [7:0] byte_data;
  logic       erasure;
  logic [4:0] byte_frame;
  logic [6:0] byte_index;

  efm_decoder u_efm (
    .clk         (clk),
    .rst_n       (decode_rst_n),
    .test_en     (scan_en),
    .word_valid  (word_valid),
    .word        (word),
    .word_index  (word_index),
    .frame_index (frame_index),
    .byte_valid  (byte_valid),
    .data        (byte_data),
    .erasure     (erasure),
    .byte_frame  (byte_frame),
    .byte_index  (byte_index)
  );

  // ==========================================================================
  // Frame buffer and memory BIST
  // ==========================================================================

  logic              rd_req;
  logic [7:0]        rd_row;
  logic [4:0]        rd_word;
  logic              block_done;
  logic              block_started;
  logic              block_ready;
  logic              block_id;
  logic [3:0]        block_seq;
  logic              rd_valid;
  logic [63:0]       rd_data;
  logic              rd_written;
  logic              bist_active;
  logic              bist_en;
  logic              bist_men;
  logic              bist_wen;
  logic              bist_ren;
  logic [9:0]        bist_addr;
  logic [63:0]       bist_din;
  logic              bist_clear;
  logic [9:0][63:0]  bist_dout;
  logic              bist_dout_valid;
  logic              fb_busy;
  logic [15:0]       dropped_sectors;
  logic [7:0]        discarded_blocks;
  logic [7:0]        completed_blocks;

  frame_buffer u_fb (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .decode_rst_n     (decode_rst_n),
    .host_rst_n       (host_rst_n),
    .test_en          (scan_en),
    .byte_valid       (byte_valid),
    .data             (byte_data),
    .erasure          (erasure),
    .byte_frame       (byte_frame),
    .byte_index       (byte_index),
    .rd_req           (rd_req),
    .rd_row           (rd_row),
    .rd_word          (rd_word),
    .block_done       (block_done),
    .block_started    (block_started),
    .block_ready      (block_ready),
    .block_id         (block_id),
    .block_seq        (block_seq),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .rd_written       (rd_written),
    .bist_active      (bist_active),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_din         (bist_din),
    .bist_clear       (bist_clear),
    .bist_dout        (bist_dout),
    .bist_dout_valid  (bist_dout_valid),
    .fb_busy          (fb_busy),
    .dropped_sectors  (dropped_sectors),
    .discarded_blocks (discarded_blocks),
    .completed_blocks (completed_blocks)
  );

  logic       bist_running;
  logic       bist_done;
  logic       bist_fail;
  logic [9:0] bist_fail_map;
  logic       bist_refused;

  mbist u_bist (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .test_en         (scan_en),
    .start           (bist_start),
    .decode_soft     (decode_soft),
    .host_soft       (host_soft),
    .fb_busy         (fb_busy),
    .bist_dout       (bist_dout),
    .bist_dout_valid (bist_dout_valid),
    .bist_active     (bist_active),
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_clear      (bist_clear),
    .running         (bist_running),
    .done            (bist_done),
    .fail            (bist_fail),
    .fail_map        (bist_fail_map),
    .refused         (bist_refused),
    .hold_resets     (hold_resets)
  );

  // ==========================================================================
  // Status and host link
  // ==========================================================================

  logic [7:0][15:0] status_words;
  logic             status_taken;

  status_regs u_status (
    .clk              (clk),
    .rst_n            (rst_core_n),
    .fifo_overflow    (fifo_overflow),
    .bist_refused     (bist_refused),
    .cmd_dropped      (cmd_dropped),
    .bad_cmd          (bad_cmd),
    .good_cmd         (good_cmd),
    .idle             (idle),
    .status_taken     (status_taken),
    .bist_running     (bist_running),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_map    (bist_fail_map),
    .decode_soft      (decode_soft),
    .host_soft        (host_soft),
    .sync_locked      (sync_locked),
    .dropped_sectors  (dropped_sectors),
    .discarded_blocks (discarded_blocks),
    .completed_blocks (completed_blocks),
    .status_words     (status_words)
  );

  host_link u_host (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .host_rst_n    (host_rst_n),
    .div_phase     (div_phase),
    .test_en       (scan_en),
    .clk_div       (clk_div),
    .rst_div_n     (rst_div_n),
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
    .block_started (block_started),
    .pause         (pause),
    .addr_event    (addr_event),
    .address       (address),
    .aux           (aux),
    .aflags        (aflags),
    .status_req    (status_req),
    .status_words  (status_words),
    .status_taken  (status_taken),
    .ho_data       (ho_data),
    .ho_valid      (ho_valid),
    .ho_start      (ho_start)
  );

  // Scan chain ends are connected here once the chains are stitched
  assign scan_out = '0;

endmodule

// ============================================================================
// frame_buffer.sv   Ping-pong ECC block buffer in ten SRAMs
// ============================================================================

module frame_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             decode_rst_n,
  input  logic             host_rst_n,
  input  logic             test_en,
  input  logic             byte_valid,
  input  logic [7:0]       data,
  input  logic             erasure,
  input  logic [4:0]       byte_frame,
  input  logic [6:0]       byte_index,
  input  logic             rd_req,
  input  logic [7:0]       rd_row,
  input  logic [4:0]       rd_word,
  input  logic             block_done,
  input  logic             block_started,
  output logic             block_ready,
  output logic             block_id,
  output logic [3:0]       block_seq,
  output logic             rd_valid,
  output logic [63:0]      rd_data,
  output logic             rd_written,
  input  logic             bist_active,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic [63:0]      bist_din,
  input  logic             bist_clear,
  output logic [9:0][63:0] bist_dout,
  output logic             bist_dout_valid,
  output logic             fb_busy,
  output logic [15:0]      dropped_sectors,
  output logic [7:0]       discarded_blocks,
  output logic [7:0]       completed_blocks
);

  // ==========================================================================
  // Writer
  // ==========================================================================

  logic        accepted_valid;
  logic        accepted_start;
  logic [3:0]  accepted_row;
  logic [7:0]  accepted_pos;
  logic [7:0]  accepted_data;
  logic        accepted_erasure;
  logic [3:0]  assembly_row;
  logic        word_valid;
  logic [4:0]  word_index;
  logic [63:0] word_data;
  logic        row_done;
  logic        assembly_busy;
  logic        ied_error;

  logic        open_request;
  logic        open_block;
  logic        discard_request;
  logic        close_request;
  logic        dropped;
  logic        write_enable;
  logic        write_block;
  logic [7:0]  write_row;

  logic        filling;
  logic        filling_block;
  logic [1:0]  empty;

  row_assembler u_row_assembler (
    .clk              (clk),
    .rst_n            (decode_rst_n),
    .test_en          (test_en),
    .byte_valid       (byte_valid),
    .data             (data),
    .erasure          (erasure),
    .byte_frame       (byte_frame),
    .byte_index       (byte_index),
    .ied_error        (ied_error),
    .accepted_valid   (accepted_valid),
    .accepted_start   (accepted_start),
    .accepted_row     (accepted_row),
    .accepted_pos     (accepted_pos),
    .accepted_data    (accepted_data),
    .accepted_erasure (accepted_erasure),
    .row              (assembly_row),
    .word_valid       (word_valid),
    .word_index       (word_index),
    .word_data        (word_data),
    .row_done         (row_done),
    .busy             (assembly_busy)
  );

  sector_control u_sector_control (
    .clk             (clk),
    .rst_n           (decode_rst_n),
    .test_en         (test_en),
    .byte_valid      (accepted_valid),
    .byte_start      (accepted_start),
    .byte_row        (accepted_row),
    .byte_pos        (accepted_pos),
    .byte_data       (accepted_data),
    .byte_erasure    (accepted_erasure),
    .row             (assembly_row),
    .filling         (filling),
    .filling_block   (filling_block),
    .empty           (empty),
    .open_request    (open_request),
    .open_block      (open_block),
    .discard_request (discard_request),
    .close_request   (close_request),
    .dropped         (dropped),
    .write_enable    (write_enable),
    .write_block     (write_block),
    .write_row       (write_row),
    .ied_error       (ied_error)
  );

  // ==========================================================================
  // Block states
  // ==========================================================================

  logic       row_written;
  logic       row_written_block;
  logic [7:0] row_written_row;
  logic       lookup_written;

  block_control u_block_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .decode_rst_n      (decode_rst_n),
    .host_rst_n        (host_rst_n),
    .open_request      (open_request),
    .open_block        (open_block),
    .discard_request   (discard_request),
    .close_request     (close_request),
    .dropped           (dropped),
    .row_written       (row_written),
    .row_written_block (row_written_block),
    .row_written_row   (row_written_row),
    .block_done        (block_done),
    .block_started     (block_started),
    .bist_clear        (bist_clear),
    .lookup_row        (rd_row),
    .lookup_written    (lookup_written),
    .filling           (filling),
    .filling_block     (filling_block),
    .empty             (empty),
    .block_ready       (block_ready),
    .block_id          (block_id),
    .block_seq         (block_seq),
    .dropped_sectors   (dropped_sectors),
    .discarded_blocks  (discarded_blocks),
    .completed_blocks  (completed_blocks)
  );

  // ==========================================================================
  // Write stages
  // ==========================================================================

  logic        write_valid;
  logic [9:0]  write_macro;
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic        write_row_done;
  logic        stage_block;
  logic [7:0]  stage_row;

  sram_write_pipe u_sram_write_pipe (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_en          (test_en),
    .request          (word_valid && write_enable),
    .request_block    (write_block),
    .request_row      (write_row),
    .request_word     (word_index),
    .request_data     (word_data),
    .request_row_done (row_done),
    .write_valid      (write_valid),
    .write_macro      (write_macro),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_row_done   (write_row_done),
    .write_block      (stage_block),
    .write_row        (stage_row)
  );

  logic             read_valid;
  logic [9:0]       read_macro;
  logic [9:0]       read_addr;
  logic [9:0]       men;
  logic [9:0]       wen;
  logic [9:0]       ren;
  logic [9:0][9:0]  addr;
  logic [9:0][63:0] din;
  logic [9:0]       pin_bist_en;
  logic [9:0]       pin_bist_men;
  logic [9:0]       pin_bist_wen;
  logic [9:0]       pin_bist_ren;
  logic [9:0][9:0]  pin_bist_addr;
  logic [9:0][63:0] pin_bist_din;
  logic             pin_busy;

  sram_pin_stage u_sram_pin_stage (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_en           (test_en),
    .bist_active       (bist_active),
    .write_valid       (write_valid),
    .write_macro       (write_macro),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .write_row_done    (write_row_done),
    .write_block       (stage_block),
    .write_row         (stage_row),
    .read_valid        (read_valid),
    .read_macro        (read_macro),
    .read_addr         (read_addr),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .men               (men),
    .wen               (wen),
    .ren               (ren),
    .addr              (addr),
    .din               (din),
    .pin_bist_en       (pin_bist_en),
    .pin_bist_men      (pin_bist_men),
    .pin_bist_wen      (pin_bist_wen),
    .pin_bist_ren      (pin_bist_ren),
    .pin_bist_addr     (pin_bist_addr),
    .pin_bist_din      (pin_bist_din),
    .row_written       (row_written),
    .row_written_block (row_written_block),
    .row_written_row   (row_written_row),
    .busy              (pin_busy)
  );

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [9:0][63:0] dout;

  for (genvar m = 0; m < 10; m++) begin : gen_sram
    sram_1024x64 u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (men[m]),
      .wen       (wen[m]),
      .ren       (ren[m]),
      .addr      (addr[m]),
      .din       (din[m]),
      .bist_en   (pin_bist_en[m]),
      .bist_men  (pin_bist_men[m]),
      .bist_wen  (pin_bist_wen[m]),
      .bist_ren  (pin_bist_ren[m]),
      .bist_addr (pin_bist_addr[m]),
      .bist_din  (pin_bist_din[m]),
      .dout      (dout[m])
    );
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  logic read_busy;

  sram_read_pipe u_sram_read_pipe (
    .clk             (clk),
    .rst_n           (rst_n),
    .host_rst_n      (host_rst_n),
    .test_en         (test_en),
    .bist_active     (bist_active),
    .rd_req          (rd_req),
    .rd_row          (rd_row),
    .rd_word         (rd_word),
    .block_ready     (block_ready),
    .block_id        (block_id),
    .lookup_written  (lookup_written),
    .read_valid      (read_valid),
    .read_macro      (read_macro),
    .read_addr       (read_addr),
    .pin_ren         (ren),
    .pin_bist_read   (pin_bist_en & pin_bist_men & pin_bist_ren),
    .dout            (dout),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .rd_written      (rd_written),
    .capture         (bist_dout),
    .bist_dout_valid (bist_dout_valid),
    .busy            (read_busy)
  );

  assign fb_busy = assembly_busy || write_valid || pin_busy || read_busy;

endmodule

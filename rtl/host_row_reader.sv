// ============================================================================
// host_row_reader.sv   Frame buffer row reads and prefetch buffer
// ============================================================================

module host_row_reader (
  input  logic        clk,
  input  logic        host_rst_n,
  input  logic        test_en,
  input  logic        block_ready,
  input  logic        block_id,
  input  logic [3:0]  block_seq,
  input  logic        rd_valid,
  input  logic [63:0] rd_data,
  input  logic        rd_written,
  output logic        rd_req,
  output logic [7:0]  rd_row,
  output logic [4:0]  rd_word,
  output logic        block_done,
  input  logic        consume,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_written,
  output logic [7:0]  row,
  output logic        row_block_id,
  output logic [3:0]  row_block_seq
);

  import efmd_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    ACTIVE,
    DRAIN,
    SETTLE1,
    SETTLE2
  } state_t;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // Word order of a row: status word first for the header, erasure positions, data, then word 22 again
  localparam int SEQ_LAST = ROW_WORDS;

  state_t                  state;
  logic [4:0]              seq;
  logic [1:0]              outstanding;
  logic [RD_LATENCY-1:0]   in_flight;
  logic                    issue;
  logic                    arrival;
  logic [4:0]              word;

  assign issue   = (state == ACTIVE) & (outstanding != 2'd2);
  // Data are taken on the fixed latency, and only for requests issued since the last host reset
  assign arrival = in_flight[RD_LATENCY-1] & rd_valid;

  always_comb begin
    if (seq == 5'd0 || seq == 5'(SEQ_LAST)) begin
      word = 5'd22;
    end else if (seq == 5'd1) begin
      word = 5'd23;
    end else begin
      word = seq - 5'd2;
    end
  end

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      state         <= IDLE;
      row           <= '0;
      seq           <= '0;
      row_block_id  <= 1'b0;
      row_block_seq <= '0;
      block_done    <= 1'b0;
    end else begin
      block_done <= 1'b0;
      case (state)
        IDLE: begin
          if (block_ready) begin
            state         <= ACTIVE;
            row           <= '0;
            seq           <= '0;
            row_block_id  <= block_id;
            row_block_seq <= block_seq;
          end
        end
        ACTIVE: begin
          if (issue) begin
            if (seq != 5'(SEQ_LAST)) begin
              seq <= seq + 5'd1;
            end else if (row != 8'(BLOCK_ROWS - 1)) begin
              seq <= '0;
              row <= row + 8'd1;
            end else begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (!rd_req && in_flight == '0) begin
            state      <= SETTLE1;
            block_done <= 1'b1;
          end
        end
        // block_ready is not sampled again until the frame buffer has taken block_done
        SETTLE1: begin
          state <= SETTLE2;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      rd_req      <= 1'b0;
      rd_row      <= '0;
      rd_word     <= '0;
      in_flight   <= '0;
      outstanding <= '0;
    end else begin
      rd_req      <= issue;
      in_flight   <= {in_flight[RD_LATENCY-2:0], rd_req};
      outstanding <= outstanding + {1'b0, issue} - {1'b0, consume};
      if (issue) begin
        rd_row  <= row;
        rd_word <= word;
      end
    end
  end

  // ==========================================================================
  // Prefetch buffer, two words
  // ==========================================================================

  logic [1:0]        filled;
  logic              write_select;
  logic              read_select;
  logic [1:0][64:0]  entry;

  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      filled       <= '0;
      write_select <= 1'b0;
      read_select  <= 1'b0;
    end else begin
      filled <= filled + {1'b0, arrival} - {1'b0, consume};
      if (arrival) begin
        write_select <= ~write_select;
      end
      if (consume) begin
        read_select <= ~read_select;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic        entry_clk;
    logic [64:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (arrival & (write_select == 1'(i))),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {rd_written, rd_data};
    end

    assign entry[i] = value;
  end

  assign head_valid   = (filled != 2'd0);
  assign head_data    = entry[read_select][63:0];
  assign head_written = entry[read_select][64];

endmodule

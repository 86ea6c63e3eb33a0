// ============================================================================
// mbist.sv   March C- memory BIST controller
// ============================================================================

module mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             start,
  input  logic             decode_soft,
  input  logic             host_soft,
  input  logic             fb_busy,
  input  logic [9:0][63:0] bist_dout,
  input  logic             bist_dout_valid,
  output logic             bist_active,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [9:0]       bist_addr,
  output logic [63:0]      bist_din,
  output logic             bist_clear,
  output logic             running,
  output logic             done,
  output logic             fail,
  output logic [9:0]       fail_map,
  output logic             refused,
  output logic             hold_resets
);

  // Cycles from a read on these outputs to its data on bist_dout: driver
  // register, macro access, capture flop
  localparam int READ_LATENCY = 3;

  typedef enum logic [3:0] {
    IDLE,
    ENTRY,
    ENABLE_FIRST,
    ENABLE_SECOND,
    MARCH,
    EXIT_LAST,
    EXIT_FIRST,
    EXIT_SECOND,
    DRAIN
  } bist_state_t;

  bist_state_t state;
  logic        accept;

  assign accept = start && state == IDLE && decode_soft && host_soft && !fb_busy;

  // ==========================================================================
  // March sequencer
  // ==========================================================================

  // Elements: 0 up (w0), 1 up (r0,w1), 2 up (r1,w0), 3 down (r0,w1),
  // 4 down (r1,w0), 5 up (r0)
  logic [2:0] element;
  logic [9:0] address;
  logic       phase;
  logic       sequencer_clk;

  logic       single_op;
  logic       last_op;
  logic       down;
  logic       last_address;
  logic       last_element;
  logic [2:0] element_next;
  logic       read_op;
  logic       ones;

  assign single_op    = element == 3'd0 || element == 3'd5;
  assign last_op      = single_op || phase;
  assign down         = element == 3'd3 || element == 3'd4;
  assign last_address = down ? address == 10'd0 : address == 10'd1023;
  assign last_element = element == 3'd5;
  assign element_next = element + 3'd1;
  assign read_op      = element != 3'd0 && !phase;
  assign ones         = read_op ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);

  clock_gate u_sequencer_gate (
    .clk       (clk),
    .enable    (accept || state == MARCH),
    .test_en   (test_en),
    .gated_clk (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= 3'd0;
      address <= 10'd0;
      phase   <= 1'b0;
    end else if (accept) begin
      element <= 3'd0;
      address <= 10'd0;
      phase   <= 1'b0;
    end else if (!last_op) begin
      phase <= 1'b1;
    end else begin
      phase <= 1'b0;
      if (!last_address) begin
        address <= down ? address - 10'd1 : address + 10'd1;
      end else if (!last_element) begin
        element <= element_next;
        address <= (element_next == 3'd3 || element_next == 3'd4) ? 10'd1023 : 10'd0;
      end
    end
  end

  // ==========================================================================
  // Port switch sequence
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE          : state <= accept ? ENTRY : IDLE;
        ENTRY         : state <= ENABLE_FIRST;
        ENABLE_FIRST  : state <= ENABLE_SECOND;
        ENABLE_SECOND : state <= MARCH;
        MARCH         : state <= (last_op && last_address && last_element) ? EXIT_LAST : MARCH;
        EXIT_LAST     : state <= EXIT_FIRST;
        EXIT_FIRST    : state <= EXIT_SECOND;
        EXIT_SECOND   : state <= DRAIN;
        DRAIN         : state <= IDLE;
        default       : state <= IDLE;
      endcase
    end
  end

  // Memory enables stay low in ENTRY, the two enable cycles and the three exit cycles
  assign bist_active = state != IDLE;
  assign running     = bist_active;
  assign hold_resets = bist_active;
  assign bist_en     = state == ENABLE_FIRST || state == ENABLE_SECOND || state == MARCH || state == EXIT_LAST;
  assign bist_men    = state == MARCH;
  assign bist_wen    = state == MARCH && !read_op;
  assign bist_ren    = state == MARCH && read_op;
  assign bist_addr   = address;
  assign bist_din    = {64{ones}};
  assign bist_clear  = state == DRAIN;

  // ==========================================================================
  // Compare
  // ==========================================================================

  logic [READ_LATENCY-1:0] read_delay;
  logic [READ_LATENCY-1:0] ones_delay;
  logic [9:0]              mismatch;
  logic [9:0]              fail_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      ones_delay <= '0;
    end else begin
      read_delay <= {read_delay[READ_LATENCY-2:0], bist_ren};
      ones_delay <= {ones_delay[READ_LATENCY-2:0], ones};
    end
  end

  // A read whose data do not come back counts as a mismatch in every macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= 10'd0;
    end else begin
      for (int m = 0; m < 10; m++) begin
        mismatch[m] <= read_delay[READ_LATENCY-1] &&
                       (!bist_dout_valid || bist_dout[m] != {64{ones_delay[READ_LATENCY-1]}});
      end
    end
  end

  assign fail_next = fail_map | mismatch;

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done     <= 1'b0;
      fail     <= 1'b0;
      fail_map <= 10'd0;
      refused  <= 1'b0;
    end else begin
      refused <= start && state == IDLE && !accept;
      if (accept) begin
        done     <= 1'b0;
        fail     <= 1'b0;
        fail_map <= 10'd0;
      end else if (bist_active) begin
        fail_map <= fail_next;
        if (state == DRAIN) begin
          done <= 1'b1;
          fail <= |fail_next;
        end
      end
    end
  end

endmodule

// ============================================================================
// config_regs.sv   Command check, execution and configuration registers
// ============================================================================

module config_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic [23:0]       packet,
  input  logic              req,
  output logic              ack,
  input  logic              drop_req,
  output logic              drop_ack,
  output logic [1:0]        tolerance,
  output logic              disc_minus_r,
  output logic              pause,
  output logic [23:0]       nco_freq,
  output logic [3:0]        kp_shift,
  output logic [3:0]        ki_shift,
  output logic [11:0][11:0] fir_coef,
  output logic              decode_soft_req,
  output logic              host_soft_req,
  output logic              status_req,
  output logic              bist_start,
  output logic              good_cmd,
  output logic              bad_cmd,
  output logic              cmd_dropped
);

  import efmd_pkg::*;

  localparam int COEF_COUNT = (efmd_tables_pkg::FIR_TAPS + 1) / 2;

  // ==========================================================================
  // Handshake and drop notice
  // ==========================================================================

  logic req_sync;
  logic drop_sync;
  logic take;

  sync_2ff #(.WIDTH(2), .RESET_VALUE(2'b00)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({req, drop_req}),
    .q     ({req_sync, drop_sync})
  );

  assign take = req_sync & ~ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack         <= 1'b0;
      drop_ack    <= 1'b0;
      cmd_dropped <= 1'b0;
    end else begin
      ack         <= req_sync;
      drop_ack    <= drop_sync;
      cmd_dropped <= drop_sync & ~drop_ack;
    end
  end

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic        command_clk;
  logic [23:0] command;
  logic        command_valid;

  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (take),
    .test_en   (test_en),
    .gated_clk (command_clk)
  );

  // The hold register is stable while req is high, so it is sampled without further synchronization
  always_ff @(posedge command_clk) begin
    command <= packet;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= take;
    end
  end

  // ==========================================================================
  // Check and decode
  // ==========================================================================

  function automatic logic [3:0] crc4(input logic [19:0] bits);
    logic [3:0] crc;
    logic       feedback;
    crc = 4'h0;
    for (int i = 19; i >= 0; i--) begin
      feedback = crc[3] ^ bits[i];
      crc      = {crc[2:0], 1'b0} ^ {2'b00, feedback, feedback};
    end
    return crc;
  endfunction

  logic [3:0]  opcode;
  logic [3:0]  address;
  logic [11:0] data;
  logic        check_good;
  logic        known;
  logic        good;
  logic        write;

  assign opcode     = command[23:20];
  assign address    = command[19:16];
  assign data       = command[15:4];
  assign check_good = (crc4(command[23:4]) == command[3:0]);
  assign known      = (opcode == OP_WRITE) | (opcode == OP_STATUS) | (opcode == OP_RESET) | (opcode == OP_BIST);
  assign good       = command_valid & check_good & known;
  assign write      = good & (opcode == OP_WRITE);

  // ==========================================================================
  // Pulses and soft reset requests
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_cmd        <= 1'b0;
      bad_cmd         <= 1'b0;
      status_req      <= 1'b0;
      bist_start      <= 1'b0;
      decode_soft_req <= 1'b0;
      host_soft_req   <= 1'b0;
    end else begin
      good_cmd   <= good;
      bad_cmd    <= command_valid & ~(check_good & known);
      status_req <= good & (opcode == OP_STATUS);
      bist_start <= good & (opcode == OP_BIST);
      if (good & (opcode == OP_RESET)) begin
        decode_soft_req <= data[0];
        host_soft_req   <= data[1];
      end
    end
  end

  // ==========================================================================
  // Configuration registers, one clock gate each
  // ==========================================================================

  logic ctrl_clk;
  logic nco_hi_clk;
  logic nco_lo_clk;
  logic loop_clk;
  logic resetting;

  // The gates stay open until the first edge after reset, so that the gated
  // registers also clear on a clock edge in a simulation that starts inside
  // the reset without a falling reset edge. The write condition is repeated
  // in each register, since the gate is still open for that first edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resetting <= 1'b1;
    end else begin
      resetting <= 1'b0;
    end
  end

  clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (resetting | (write & (address == REG_CTRL))),
    .test_en   (test_en),
    .gated_clk (ctrl_clk)
  );

  clock_gate u_nco_hi_gate (
    .clk       (clk),
    .enable    (resetting | (write & (address == REG_NCO_HI))),
    .test_en   (test_en),
    .gated_clk (nco_hi_clk)
  );

  clock_gate u_nco_lo_gate (
    .clk       (clk),
    .enable    (resetting | (write & (address == REG_NCO_LO))),
    .test_en   (test_en),
    .gated_clk (nco_lo_clk)
  );

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (resetting | (write & (address == REG_LOOP))),
    .test_en   (test_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      tolerance    <= 2'd1;
      disc_minus_r <= 1'b0;
      pause        <= 1'b0;
    end else if (write && address == REG_CTRL) begin
      tolerance    <= data[1:0];
      disc_minus_r <= data[2];
      pause        <= data[3];
    end
  end

  logic [11:0] nco_hi;
  logic [11:0] nco_lo;

  always_ff @(posedge nco_hi_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_hi <= 12'h400;
    end else if (write && address == REG_NCO_HI) begin
      nco_hi <= data;
    end
  end

  always_ff @(posedge nco_lo_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_lo <= 12'h000;
    end else if (write && address == REG_NCO_LO) begin
      nco_lo <= data;
    end
  end

  assign nco_freq = {nco_hi, nco_lo};

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift <= 4'(efmd_tables_pkg::DEFAULT_KP);
      ki_shift <= 4'(efmd_tables_pkg::DEFAULT_KI);
    end else if (write && address == REG_LOOP) begin
      kp_shift <= data[3:0];
      ki_shift <= data[7:4];
    end
  end

  // Coefficients beyond the filter's half length are not stored and read as zero
  for (genvar k = 0; k < 12; k++) begin : g_coef
    if (k < COEF_COUNT) begin : g_stored
      logic        coef_clk;
      logic [11:0] coef;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (resetting | (write & (address == REG_COEF0 + 4'(k)))),
        .test_en   (test_en),
        .gated_clk (coef_clk)
      );

      always_ff @(posedge coef_clk or negedge rst_n) begin
        if (!rst_n) begin
          coef <= 12'(efmd_tables_pkg::DEFAULT_COEF[k]);
        end else if (write && address == REG_COEF0 + 4'(k)) begin
          coef <= data;
        end
      end

      assign fir_coef[k] = coef;
    end else begin : g_unused
      assign fir_coef[k] = '0;
    end
  end

endmodule

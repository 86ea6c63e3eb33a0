// ============================================================================
// wobble_pll.sv   Costas loop, NCO and wobble integration
// ============================================================================

module wobble_pll
  import efmd_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               step_a,
  input  logic               step_b,
  input  logic signed [11:0] y,
  input  logic               y_pit,
  input  logic [23:0]        nco_freq,
  input  logic [3:0]         kp_shift,
  input  logic [3:0]         ki_shift,
  output logic               wobble_done,
  output logic signed [15:0] wobble_sum,
  output logic               wobble_pit
);

  // ==========================================================================
  // Step clocks
  // ==========================================================================

  // Each register of the loop loads in one of the two steps, so each step
  // has its own gate
  logic step_a_clk;
  logic step_b_clk;

  clock_gate u_step_a_gate (
    .clk       (clk),
    .enable    (step_a),
    .test_en   (test_en),
    .gated_clk (step_a_clk)
  );

  clock_gate u_step_b_gate (
    .clk       (clk),
    .enable    (step_b),
    .test_en   (test_en),
    .gated_clk (step_b_clk)
  );

  // ==========================================================================
  // Mixer (step B)
  // ==========================================================================

  logic signed [7:0]  sin_value;
  logic signed [7:0]  cos_value;
  logic signed [18:0] product_i;
  logic signed [18:0] product_q;
  logic signed [11:0] mix_i;
  logic signed [11:0] mix_q;
  logic               mix_last;
  logic               mix_pit;
  logic               phase_wrap;

  assign product_i = y * sin_value;
  assign product_q = y * cos_value;

  always_ff @(posedge step_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      mix_i    <= '0;
      mix_q    <= '0;
      mix_last <= 1'b0;
      mix_pit  <= 1'b0;
    end else begin
      mix_i    <= 12'(product_i >>> 7);
      mix_q    <= 12'(product_q >>> 7);
      mix_last <= phase_wrap;
      mix_pit  <= y_pit;
    end
  end

  // ==========================================================================
  // Wobble integration and phase detector (step A)
  // ==========================================================================

  logic signed [15:0] acc_i;
  logic signed [15:0] acc_q;
  logic               acc_pit;
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic signed [16:0] wide_minus_q;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;
  logic signed [15:0] minus_q;
  logic signed [15:0] error;

  // The negated sum has its own adder, so the detector output waits for one
  // carry chain only.
  assign wide_i       = 17'(acc_i) + 17'(mix_i);
  assign wide_q       = 17'(acc_q) + 17'(mix_q);
  assign wide_minus_q = 17'(~acc_q) + 17'(~mix_q) + 17'sd2;

  always_comb begin
    sum_i = wide_i[15:0];
    if (wide_i[16] != wide_i[15]) begin
      sum_i = wide_i[16] ? 16'sh8000 : 16'sh7FFF;
    end
    sum_q = wide_q[15:0];
    if (wide_q[16] != wide_q[15]) begin
      sum_q = wide_q[16] ? 16'sh8000 : 16'sh7FFF;
    end
    minus_q = wide_minus_q[15:0];
    if (wide_minus_q[16] != wide_minus_q[15]) begin
      minus_q = wide_minus_q[16] ? 16'sh8000 : 16'sh7FFF;
    end
  end

  always_ff @(posedge step_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i       <= '0;
      acc_q       <= '0;
      acc_pit     <= 1'b0;
      error       <= '0;
      wobble_sum  <= '0;
      wobble_pit  <= 1'b0;
      wobble_done <= 1'b0;
    end else begin
      wobble_done <= mix_last;
      if (mix_last) begin
        error      <= sum_i[15] ? minus_q : sum_q;
        wobble_sum <= sum_i;
        wobble_pit <= acc_pit | mix_pit;
        acc_i      <= '0;
        acc_q      <= '0;
        acc_pit    <= 1'b0;
      end else begin
        error      <= '0;
        acc_i      <= sum_i;
        acc_q      <= sum_q;
        acc_pit    <= acc_pit | mix_pit;
      end
    end
  end

  // ==========================================================================
  // Loop filter (step B)
  // ==========================================================================

  logic signed [27:0] scaled;
  logic signed [23:0] proportional_next;
  logic signed [27:0] integral_step;
  logic signed [18:0] step_clamped;
  logic signed [19:0] integral_wide;
  logic signed [19:0] limit_wide;
  logic signed [17:0] integral_next;
  logic signed [23:0] proportional;
  logic signed [17:0] integral;
  logic [16:0]        limit;

  assign scaled            = {error, 12'h000};
  assign proportional_next = 24'(scaled >>> kp_shift);
  assign integral_step     = scaled >>> ki_shift;

  // A step beyond 19 bits saturates the integral anyway, so it is clamped
  // first and the adder stays 20 bits wide.
  always_comb begin
    if (integral_step[27:18] == {10{integral_step[18]}}) begin
      step_clamped = integral_step[18:0];
    end else if (integral_step[27]) begin
      step_clamped = -19'sd262144;
    end else begin
      step_clamped = 19'sd262143;
    end
  end

  // The integral is held within F/64 (at most 131071), so noise cannot pull
  // the NCO further off than the loop can pull it back.
  assign integral_wide = 20'(integral) + 20'(step_clamped);
  assign limit_wide    = $signed({3'b000, limit});

  always_comb begin
    if (integral_wide > limit_wide) begin
      integral_next = 18'(limit_wide);
    end else if (integral_wide < -limit_wide) begin
      integral_next = 18'(-limit_wide);
    end else begin
      integral_next = integral_wide[17:0];
    end
  end

  always_ff @(posedge step_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else begin
      limit <= nco_freq[23] ? 17'h1FFFF : nco_freq[22:6];
    end
  end

  always_ff @(posedge step_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional <= '0;
      integral     <= '0;
    end else begin
      proportional <= proportional_next;
      integral     <= integral_next;
    end
  end

  // ==========================================================================
  // Lock polarity (step B)
  // ==========================================================================

  // A Costas loop also rests with the NCO half a turn away, which would put
  // the wobble boundaries mid-wobble. The phase is turned by half a turn when
  // the wobble integrals have mostly been negative.
  logic signed [4:0] polarity;
  logic signed [5:0] polarity_step;
  logic              flip;

  assign polarity_step = 6'(polarity) + (wobble_sum[15] ? -6'sd1 : 6'sd1);

  always_ff @(posedge step_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      polarity <= '0;
      flip     <= 1'b0;
    end else begin
      flip <= 1'b0;
      if (wobble_done) begin
        if (polarity_step == -6'sd16) begin
          polarity <= '0;
          flip     <= 1'b1;
        end else if (polarity_step > 6'sd15) begin
          polarity <= 5'sd15;
        end else begin
          polarity <= polarity_step[4:0];
        end
      end
    end
  end

  // ==========================================================================
  // Phase accumulator (step A)
  // ==========================================================================

  logic [23:0] phase;
  logic [23:0] phase_next;

  // The loop correction is the sum of both filter registers, which the
  // accumulator adds as separate terms.
  assign phase_next = phase + nco_freq + proportional + 24'(integral) + {flip, 23'h000000};

  always_ff @(posedge step_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase      <= '0;
      phase_wrap <= 1'b0;
    end else begin
      phase      <= phase_next;
      phase_wrap <= phase[23] & ~phase_next[23];
    end
  end

  // ==========================================================================
  // Sine lookup (step B)
  // ==========================================================================

  logic [7:0] sin_index;
  logic [7:0] cos_index;

  assign sin_index = phase[23:16];
  assign cos_index = phase[23:16] + 8'd64;

  always_ff @(posedge step_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      sin_value <= '0;
      cos_value <= 8'sd127;
    end else begin
      sin_value <= $signed(SINE[sin_index]);
      cos_value <= $signed(SINE[cos_index]);
    end
  end

endmodule

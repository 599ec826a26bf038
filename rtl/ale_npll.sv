// Numerical PLL with waveguide oscillator and harmonic replicas.
module ale_npll
  import ale_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [11:0]         x,
  input  logic                x_valid,
  input  logic                pll_en,
  input  logic [9:0]          tone_bin,
  input  logic [13:0]         k_nom,
  input  logic [13:0]         q_scale,
  input  logic [3:0]          kp,
  input  logic [3:0]          ki,
  input  logic [3:0]          amp_k,
  input  logic [15:0]         lock_thr,
  output logic                rep_strobe,
  output logic [2:0]          rep_sign,
  output logic                locked,
  output logic                tone_allowed,
  output logic [13:0]         k_now
);

  localparam logic signed [16:0] START_X1 = 17'sd8192;
  localparam logic [27:0] AMP_LOW = 28'd1032192;        // 2^20 - 2^14
  localparam logic [27:0] AMP_HIGH = 28'd1064960;       // 2^20 + 2^14
  localparam logic [29:0] SQRT3 = 30'd7094;             // sqrt(3) * 2^12
  localparam logic [29:0] TAN_PI_8 = 30'd1697;          // tan(pi/8) * 2^12

  // TONE RULE AND STEP PHASE
  // These stay on the free-running clock, so the decimation phase is fixed from reset.
  logic phase;
  logic bin_in_band;
  logic bin_coprime;

  assign bin_in_band = (tone_bin >= 10'd128) && (tone_bin <= 10'd640);
  assign bin_coprime = tone_bin[0] && ((tone_bin % 10'd3) != 10'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      tone_allowed <= 1'b0;
    end else begin
      phase <= ~phase;
      tone_allowed <= bin_in_band && bin_coprime;
    end
  end

  // CLOCK GATE
  logic running;
  logic gclk;

  ale_clock_gate u_gate (
    .clk      (clk),
    .en       (pll_en | running),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (gclk)
  );

  // STEP STROBES
  // step[0] marks the cycle in which the sample of a step sits in stage 2, step[j] the j-th cycle after it.
  logic [5:0] step;
  logic [5:1] step_pipe;
  logic       clear;

  assign clear = !rst_n || !pll_en;
  assign step = {step_pipe, running && !phase};

  always_ff @(posedge gclk) begin
    if (clear) begin
      running <= 1'b0;
      step_pipe <= '0;
    end else begin
      running <= 1'b1;
      step_pipe <= step[4:0];
    end
  end

  // OSCILLATOR STATE AND LOOP CONTROL
  logic signed [16:0] x1;
  logic signed [16:0] x2;
  logic signed [13:0] k;
  logic signed [13:0] k_osc;
  logic signed [1:0]  gain;
  logic               flip_armed;
  logic               flip;

  // OSCILLATOR, FIRST CYCLE: one multiply
  logic signed [17:0] state_sum;
  logic signed [31:0] product;
  logic signed [18:0] p;
  logic signed [16:0] x1_scaled;
  logic signed [16:0] x2_scaled;
  logic signed [17:0] x1_gained;
  logic signed [17:0] x2_gained;
  logic signed [17:0] g1;
  logic signed [17:0] g2;

  assign state_sum = 18'(x1) + 18'(x2);
  assign product = 32'(k_osc) * 32'(state_sum);
  assign x1_scaled = x1 >>> amp_k;
  assign x2_scaled = x2 >>> amp_k;

  always_comb begin
    x1_gained = 18'(x1);
    x2_gained = 18'(x2);
    if (gain == 2'sd1) begin
      x1_gained = 18'(x1) + 18'(x1_scaled);
      x2_gained = 18'(x2) + 18'(x2_scaled);
    end else if (gain == -2'sd1) begin
      x1_gained = 18'(x1) - 18'(x1_scaled);
      x2_gained = 18'(x2) - 18'(x2_scaled);
    end
  end

  always_ff @(posedge gclk) begin
    if (step[0]) begin
      p <= 19'((product + 32'sd4096) >>> 13);
      g1 <= flip ? -18'(x1) : x1_gained;
      g2 <= flip ? -18'(x2) : x2_gained;
    end
  end

  // OSCILLATOR, SECOND CYCLE: one add
  logic signed [19:0] x1_next;
  logic signed [19:0] x2_next;

  assign x1_next = 20'(p) - 20'(g2);
  assign x2_next = 20'(p) + 20'(g1);

  always_ff @(posedge gclk) begin
    if (clear) begin
      x1 <= START_X1;
      x2 <= '0;
    end else if (step[1]) begin
      x1 <= sat17(x1_next);
      x2 <= sat17(x2_next);
    end
  end

  // OBSERVATION
  logic signed [11:0] sample_a;
  logic signed [11:0] sample_b;
  logic signed [16:0] u_a;
  logic signed [16:0] u_b;
  logic signed [31:0] quad_product;
  logic signed [16:0] w;

  always_ff @(posedge gclk) begin
    if (step[0]) begin
      sample_a <= x_valid ? $signed(x) : 12'sd0;
      u_a <= x1;
      quad_product <= 32'(x2) * 32'($signed({1'b0, q_scale}));
    end
    if (step[1]) begin
      sample_b <= sample_a;
      u_b <= u_a;
      w <= sat17(20'((quad_product + 32'sd2048) >>> 12));
    end
  end

  // PHASE DETECTOR AND POWER
  logic signed [28:0] error;
  logic [33:0]        u_square;
  logic [33:0]        w_square;
  logic [16:0]        u_abs;
  logic [16:0]        w_abs;
  logic               u_positive;

  always_ff @(posedge gclk) begin
    if (step[2]) begin
      error <= 29'(sample_b) * 29'(w);
      u_square <= 34'(34'(u_b) * 34'(u_b));
      w_square <= 34'(34'(w) * 34'(w));
      u_abs <= u_b[16] ? 17'(-u_b) : 17'(u_b);
      w_abs <= w[16] ? 17'(-w) : 17'(w);
      u_positive <= !u_b[16];
    end
  end

  // LOCK WINDOW
  logic [9:0]         window_count;
  logic               window_end;
  logic               block_end;
  logic signed [22:0] sum_i;
  logic signed [22:0] sum_q;
  logic signed [17:0] in_phase;
  logic signed [22:0] quad_abs;
  logic               lock_now;
  logic               antiphase;

  assign in_phase = 18'(sum_i >>> 5);
  assign quad_abs = sum_q[22] ? -sum_q : sum_q;
  assign lock_now = (in_phase > $signed({2'b00, lock_thr})) && (quad_abs <= (sum_i >>> 2));
  assign antiphase = in_phase < -$signed({2'b00, lock_thr});

  always_ff @(posedge gclk) begin
    if (clear) begin
      window_count <= '0;
      window_end <= 1'b0;
      block_end <= 1'b0;
      sum_i <= '0;
      sum_q <= '0;
      locked <= 1'b0;
      flip_armed <= 1'b0;
    end else begin
      if (step[2]) begin
        window_count <= window_count + 10'd1;
        window_end <= &window_count;
        block_end <= &window_count[3:0];
        sum_i <= sum_i + (u_b[16] ? -23'(sample_b) : 23'(sample_b));
        sum_q <= sum_q + (w[16] ? -23'(sample_b) : 23'(sample_b));
      end
      if (step[3] && window_end) begin
        locked <= lock_now;
        flip_armed <= antiphase;
        sum_i <= '0;
        sum_q <= '0;
      end else if (step[0]) begin
        flip_armed <= 1'b0;
      end
    end
  end

  // Hold the half-turn for the oscillator step after next, so that it meets the negated k_osc.
  always_ff @(posedge gclk) begin
    if (clear) begin
      flip <= 1'b0;
    end else if (step[0]) begin
      flip <= flip_armed;
    end
  end

  // AMPLITUDE CONTROL
  logic [27:0] power;
  logic        block_done;

  always_ff @(posedge gclk) begin
    if (clear) begin
      power <= '0;
      block_done <= 1'b0;
      gain <= '0;
    end else begin
      if (step[3]) begin
        power <= power + 28'((u_square + w_square) >> 10);
        block_done <= block_end;
      end
      if (step[4] && block_done) begin
        power <= '0;
        if (power < AMP_LOW) begin
          gain <= 2'sd1;
        end else if (power > AMP_HIGH) begin
          gain <= -2'sd1;
        end else begin
          gain <= 2'sd0;
        end
      end
    end
  end

  // NOTCH AT TWICE THE TONE
  logic signed [15:0] notch;
  logic signed [27:0] k_square;
  logic signed [28:0] error_d1;
  logic signed [28:0] error_d2;
  logic signed [44:0] notch_full;
  logic signed [31:0] notch_product;
  logic signed [31:0] filtered;

  assign k_square = 28'($signed(k_nom)) * 28'($signed(k_nom));
  assign notch_full = 45'(notch) * 45'(error);

  always_ff @(posedge gclk) begin
    if (clear) begin
      notch <= '0;
      error_d1 <= '0;
      error_d2 <= '0;
      notch_product <= '0;
    end else begin
      notch <= 16'(17'((k_square + 28'sd1024) >>> 11) - 17'sd16384);
      if (step[3]) begin
        error_d1 <= error;
        error_d2 <= error_d1;
        notch_product <= 32'((notch_full + 45'sd4096) >>> 13);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (step[3]) begin
      filtered <= 32'(error) + 32'(error_d2) - notch_product;
    end
  end

  // LOOP FILTER
  logic signed [31:0] integ;
  logic signed [20:0] prop;
  logic signed [32:0] integ_next;
  logic signed [31:0] prop_round;
  logic signed [22:0] k_sum;
  logic signed [13:0] k_sat;

  assign integ_next = 33'(integ) + 33'(filtered >>> ki);
  assign prop_round = 32'sd1 <<< (5'(kp) + 5'd9);
  assign k_sum = 23'($signed(k_nom)) + 23'(prop) + 23'(integ >>> 16);

  always_comb begin
    k_sat = 14'(k_sum);
    if (k_sum > 23'sd8191) begin
      k_sat = 14'sd8191;
    end else if (k_sum < -23'sd8191) begin
      k_sat = -14'sd8191;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      integ <= '0;
      prop <= '0;
      k <= '0;
      k_osc <= '0;
    end else begin
      if (step[4]) begin
        integ <= sat32(integ_next);
        prop <= 21'(33'(33'(filtered) + 33'(prop_round)) >>> (5'(kp) + 5'd10));
      end
      k <= k_sat;
      k_osc <= flip ? -k_sat : k_sat;
    end
  end

  assign k_now = k;

  // REPLICAS
  logic [29:0] u_shifted;
  logic [29:0] w_sqrt3;
  logic [16:0] high;
  logic [16:0] low;
  logic        sign2;
  logic        sign3;
  logic [29:0] low_shifted;
  logic [29:0] high_tan;
  logic        sign2_d;
  logic        sign3_d;
  logic        sign4;

  assign u_shifted = 30'(u_abs) << 12;
  assign w_sqrt3 = 30'(w_abs) * SQRT3;
  assign low_shifted = 30'(low) << 12;
  assign high_tan = 30'(high) * TAN_PI_8;

  always_ff @(posedge gclk) begin
    if (step[3]) begin
      sign2 <= u_abs > w_abs;
      sign3 <= u_positive ^ (u_shifted < w_sqrt3);
      high <= (u_abs > w_abs) ? u_abs : w_abs;
      low <= (u_abs > w_abs) ? w_abs : u_abs;
    end
    if (step[4]) begin
      sign2_d <= sign2;
      sign3_d <= sign3;
      sign4 <= low_shifted < high_tan;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      rep_strobe <= 1'b0;
      rep_sign <= '0;
    end else begin
      rep_strobe <= step[5];
      if (step[5]) begin
        rep_sign <= {sign4, sign3_d, sign2_d};
      end
    end
  end

  // SATURATION
  function automatic logic signed [16:0] sat17(input logic signed [19:0] value);
    if (value > 20'sd65535) begin
      return 17'sd65535;
    end else if (value < -20'sd65536) begin
      return -17'sd65536;
    end
    return 17'(value);
  endfunction

  function automatic logic signed [31:0] sat32(input logic signed [32:0] value);
    if (value > 33'sh0_7FFF_FFFF) begin
      return 32'sh7FFF_FFFF;
    end else if (value < -33'sh0_8000_0000) begin
      return -32'sh8000_0000;
    end
    return 32'(value);
  endfunction

endmodule

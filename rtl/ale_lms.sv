// LMS adaptation of the orthogonal coefficients.
module ale_lms
  import ale_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic                lms_en,
  input  logic [3:0]          win,
  input  logic [3:0]          mu,
  input  logic                pll_locked,
  input  logic                tone_allowed,
  input  logic                rep_strobe,
  input  logic [2:0]          rep_sign,
  input  logic [15:0]         y,
  input  logic                y_valid,
  input  logic                load_valid,
  input  logic [5*COEF_W-1:0] load_set,
  input  logic [BIN_W-1:0]    load_bin,
  input  logic                load_busy,
  output logic                wb_req,
  output logic [BIN_W-1:0]    wb_bin,
  output logic [5*COEF_W-1:0] wb_set,
  output logic [15:0]         wb_count,
  input  logic                wb_ack,
  output logic [5*COEF_W-1:0] orth_set,
  output logic                orth_changed,
  output logic                orth_from_update,
  input  logic                active_current,
  output logic                lms_active,
  output logic [15:0]         lms_count,
  output logic [BIN_W-1:0]    orth_bin
);

  localparam int SUM_W = 36;                       // 16-bit sample over up to 2^19 strobes
  localparam int TAP_DELAY = LMS_TAP_LAT - PLL_REP_LAT;
  localparam int SETTLE_CYCLES = LATENCY + 4;
  localparam int SHIFT_BASE = 4 + 15 - COEF_F;     // window, sample and coefficient scales
  localparam logic signed [COEF_W-1:0] ONE = COEF_W'(1) <<< COEF_F;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ACCUMULATE,
    UPDATE,
    APPLY,
    WRITE_BACK
  } state_t;

  state_t state;

  // CLOCK GATE
  logic gclk;

  ale_clock_gate u_gate (
    .clk      (clk),
    .en       (lms_en | lms_active | load_valid | orth_changed | wb_req | (state != IDLE)),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (gclk)
  );

  // REPLICA DELAY TO THE TAP
  logic [TAP_DELAY-1:0] strobe_delay;
  logic [2:0]           sign_delay [TAP_DELAY];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      strobe_delay <= '0;
    end else begin
      strobe_delay <= {strobe_delay[TAP_DELAY-2:0], rep_strobe};
    end
  end

  always_ff @(posedge gclk) begin
    sign_delay[0] <= rep_sign;
    for (int i = 1; i < TAP_DELAY; i++) begin
      sign_delay[i] <= sign_delay[i-1];
    end
  end

  // RUN CONDITIONS
  logic go;
  logic tap_strobe;
  logic [2:0] tap_sign;

  assign go = lms_en && pll_locked && tone_allowed && active_current && !load_busy && !wb_req;
  assign tap_strobe = strobe_delay[TAP_DELAY-1] && y_valid;
  assign tap_sign = sign_delay[TAP_DELAY-1];

  // WINDOW
  logic signed [SUM_W-1:0] acc [3];
  logic [19:0]             strobes;
  logic [19:0]             last_strobe;
  logic [4:0]              settle;
  logic signed [SUM_W-1:0] sample;

  assign last_strobe = (20'd1 << (5'(win) + 5'd4)) - 20'd1;
  assign sample = SUM_W'($signed(y));

  always_ff @(posedge gclk) begin
    if (state == ACCUMULATE && tap_strobe) begin
      for (int h = 0; h < 3; h++) begin
        acc[h] <= tap_sign[h] ? acc[h] + sample : acc[h] - sample;
      end
    end else if (state != ACCUMULATE) begin
      for (int h = 0; h < 3; h++) begin
        acc[h] <= '0;
      end
    end
  end

  // COEFFICIENT STEP
  logic [5:0]                shift;
  logic signed [SUM_W:0]     half;
  logic signed [SUM_W:0]     scaled [3];
  logic signed [COEF_W:0]    delta [3];
  logic signed [COEF_W-1:0]  a [5];
  logic signed [COEF_W+1:0]  stepped [3];
  logic signed [COEF_W-1:0]  a_next [5];

  assign shift = 6'(win) + 6'(mu) + 6'(SHIFT_BASE);
  assign half = (SUM_W+1)'(1) <<< (shift - 6'd1);

  always_comb begin
    for (int h = 0; h < 3; h++) begin
      scaled[h] = ((SUM_W+1)'(acc[h]) + half) >>> shift;
      stepped[h] = (COEF_W+2)'(a[h+2]) - (COEF_W+2)'(delta[h]);
    end
    a_next[0] = a[0];
    a_next[1] = a[1];
    for (int h = 0; h < 3; h++) begin
      a_next[h+2] = sat_coef(stepped[h]);
    end
  end

  always_ff @(posedge gclk) begin
    if (state == UPDATE) begin
      for (int h = 0; h < 3; h++) begin
        delta[h] <= sat_delta(scaled[h]);
      end
    end
  end

  // CONTROL
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      state <= IDLE;
      strobes <= '0;
      settle <= '0;
      wb_req <= 1'b0;
      lms_active <= 1'b0;
    end else begin
      lms_active <= lms_en && pll_locked && tone_allowed;
      case (state)
        IDLE: begin
          settle <= 5'(SETTLE_CYCLES - 1);
          if (go) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          strobes <= '0;
          settle <= settle - 5'd1;
          if (!go) begin
            state <= IDLE;
          end else if (settle == 5'd0) begin
            state <= ACCUMULATE;
          end
        end
        ACCUMULATE: begin
          if (!go) begin
            state <= IDLE;
          end else if (tap_strobe) begin
            strobes <= strobes + 20'd1;
            if (strobes == last_strobe) begin
              state <= UPDATE;
            end
          end
        end
        UPDATE: begin
          state <= go ? APPLY : IDLE;
        end
        APPLY: begin
          wb_req <= 1'b1;
          state <= WRITE_BACK;
        end
        WRITE_BACK: begin
          if (wb_ack) begin
            wb_req <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ORTHOGONAL REGISTERS
  logic apply;

  assign apply = (state == APPLY) && !load_valid;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int j = 0; j < 5; j++) begin
        a[j] <= (j == 1) ? ONE : '0;
      end
      orth_bin <= '0;
      lms_count <= '0;
      orth_changed <= 1'b0;
      orth_from_update <= 1'b0;
    end else begin
      orth_changed <= load_valid || apply;
      orth_from_update <= apply;
      if (load_valid) begin
        for (int j = 0; j < 5; j++) begin
          a[j] <= load_set[j*COEF_W +: COEF_W];
        end
        orth_bin <= load_bin;
        lms_count <= '0;
      end else if (apply) begin
        for (int j = 2; j < 5; j++) begin
          a[j] <= a_next[j];
        end
        if (lms_count != 16'hFFFF) begin
          lms_count <= lms_count + 16'd1;
        end
      end
    end
  end

  // WRITE-BACK HOLD
  // Capture the new set with its bin and count, so that a later load cannot change what is written.
  always_ff @(posedge gclk) begin
    if (apply) begin
      for (int j = 0; j < 5; j++) begin
        wb_set[j*COEF_W +: COEF_W] <= a_next[j];
      end
      wb_bin <= orth_bin;
      wb_count <= (lms_count != 16'hFFFF) ? lms_count + 16'd1 : lms_count;
    end
  end

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      orth_set[j*COEF_W +: COEF_W] = a[j];
    end
  end

  // SATURATION
  function automatic logic signed [COEF_W:0] sat_delta(input logic signed [SUM_W:0] value);
    logic signed [SUM_W:0] high;
    high = (SUM_W+1)'((COEF_W+1)'({1'b0, {COEF_W{1'b1}}}));
    if (value > high) begin
      return {1'b0, {COEF_W{1'b1}}};
    end else if (value < -high - 1) begin
      return {1'b1, {COEF_W{1'b0}}};
    end
    return (COEF_W+1)'(value);
  endfunction

  function automatic logic signed [COEF_W-1:0] sat_coef(input logic signed [COEF_W+1:0] value);
    logic signed [COEF_W+1:0] high;
    high = (COEF_W+2)'({1'b0, {(COEF_W-1){1'b1}}});
    if (value > high) begin
      return {1'b0, {(COEF_W-1){1'b1}}};
    end else if (value < -high - 1) begin
      return {1'b1, {(COEF_W-1){1'b0}}};
    end
    return COEF_W'(value);
  endfunction

endmodule

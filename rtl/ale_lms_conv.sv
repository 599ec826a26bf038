// Conversion of the orthogonal set to power series, shadow set and swap control.
module ale_lms_conv
  import ale_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [5*COEF_W-1:0] orth_set,
  input  logic                orth_changed,
  input  logic                orth_from_update,
  input  logic                auto_swap,
  input  logic                swap_cmd,
  input  logic                load_req,
  output logic [5*COEF_W-1:0] shadow_set,
  output logic                shadow_complete,
  output logic                swap_go,
  output logic                swap_busy,
  output logic                swap_refused,
  output logic                active_current
);

  localparam int WIDE = COEF_W + 4;
  localparam logic signed [COEF_W-1:0] ONE = COEF_W'(1) <<< COEF_F;

  logic       convert_pending;
  logic       convert_from_update;
  logic       swap_pending;
  logic       shadow_current;
  logic       swap_of_current;
  logic [3:0] hold;

  // CLOCK GATE
  logic gclk;

  ale_clock_gate u_gate (
    .clk      (clk),
    .en       (orth_changed | swap_cmd | load_req | convert_pending | swap_pending | swap_go | swap_busy | swap_refused),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (gclk)
  );

  // POWER-SERIES FORM
  logic signed [WIDE-1:0] a [5];
  logic signed [WIDE-1:0] c [5];
  logic signed [COEF_W-1:0] c_sat [5];

  always_comb begin
    for (int j = 0; j < 5; j++) begin
      a[j] = WIDE'($signed(orth_set[j*COEF_W +: COEF_W]));
    end
    c[0] = a[0] - a[2] + a[4];
    c[1] = a[1] - 3 * a[3];
    c[2] = 2 * a[2] - 8 * a[4];
    c[3] = 4 * a[3];
    c[4] = 8 * a[4];
    for (int j = 0; j < 5; j++) begin
      c_sat[j] = sat_coef(c[j]);
    end
  end

  // REQUESTS
  logic convert_request;
  logic convert_for_update;
  logic shadow_free;
  logic convert;
  logic complete_now;
  logic start;

  assign swap_busy = swap_go || (hold != 4'd0);
  assign convert_request = orth_changed || convert_pending;
  assign convert_for_update = orth_changed ? orth_from_update : convert_from_update;
  assign shadow_free = !swap_busy;
  assign convert = convert_request && shadow_free;
  assign complete_now = shadow_complete && !load_req;
  assign start = swap_pending && complete_now && shadow_free && !convert_request;

  // SHADOW SET
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      for (int j = 0; j < 5; j++) begin
        shadow_set[j*COEF_W +: COEF_W] <= (j == 1) ? ONE : '0;
      end
    end else if (convert) begin
      for (int j = 0; j < 5; j++) begin
        shadow_set[j*COEF_W +: COEF_W] <= c_sat[j];
      end
    end
  end

  // CONVERSION AND SWAP CONTROL
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      convert_pending <= 1'b0;
      convert_from_update <= 1'b0;
      shadow_complete <= 1'b0;
      shadow_current <= 1'b1;
      swap_pending <= 1'b0;
      swap_go <= 1'b0;
      swap_refused <= 1'b0;
      swap_of_current <= 1'b0;
      hold <= '0;
      active_current <= 1'b1;
    end else begin
      swap_refused <= swap_cmd && !complete_now;
      swap_go <= start;

      if (convert) begin
        convert_pending <= 1'b0;
        shadow_current <= 1'b1;
      end else if (orth_changed) begin
        convert_pending <= 1'b1;
        convert_from_update <= orth_from_update;
        shadow_current <= 1'b0;
      end

      // A load request clears the mark and drops any waiting swap.
      if (load_req) begin
        shadow_complete <= 1'b0;
      end else if (convert) begin
        shadow_complete <= 1'b1;
      end

      if (load_req || start) begin
        swap_pending <= 1'b0;
      end else if ((swap_cmd && shadow_complete) || (convert && (convert_for_update || auto_swap))) begin
        swap_pending <= 1'b1;
      end

      if (start) begin
        swap_of_current <= shadow_current && !orth_changed;
      end else if (orth_changed) begin
        swap_of_current <= 1'b0;
      end

      if (swap_go) begin
        hold <= 4'(SWAP_HOLD - 1);
      end else if (hold != 4'd0) begin
        hold <= hold - 4'd1;
      end

      if (orth_changed) begin
        active_current <= 1'b0;
      end else if (hold == 4'd1) begin
        active_current <= swap_of_current;
      end
    end
  end

  // SATURATION
  function automatic logic signed [COEF_W-1:0] sat_coef(input logic signed [WIDE-1:0] value);
    logic signed [WIDE-1:0] high;
    high = WIDE'({1'b0, {(COEF_W-1){1'b1}}});
    if (value > high) begin
      return {1'b0, {(COEF_W-1){1'b1}}};
    end else if (value < -high - 1) begin
      return {1'b1, {(COEF_W-1){1'b0}}};
    end
    return COEF_W'(value);
  endfunction

endmodule

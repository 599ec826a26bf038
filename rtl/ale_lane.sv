// One corrector lane: Horner evaluation of c4 to c0, rounding and saturation.
module ale_lane
  import ale_pkg::*;
(
  input  logic                     clk,
  input  logic signed [X_W-1:0]    x,        // stage 2
  input  logic signed [COEF_W-1:0] c4,       // read in stage 3
  input  logic signed [COEF_W-1:0] c3,       // read in stage 4
  input  logic signed [COEF_W-1:0] c2,       // read in stage 6
  input  logic signed [COEF_W-1:0] c1,       // read in stage 8
  input  logic signed [COEF_W-1:0] c0,       // read in stage 10
  output logic        [Y_W-1:0]    y         // stage 12
);

  // Products are registered from bit 10 up. Bit 10 is the rounding bit of the shift by 11
  // and enters the coefficient add as its carry, which saves a separate rounding adder.
  // The top bit of a t x product only repeats the sign, since |t| < 10, and is not kept.
  localparam int FIRST_W = COEF_W + X_W;
  localparam int PRODUCT_W = ACC_W + X_W - 1;
  localparam int SCALED_W = ACC_W - COEF_F + 15;  // output scale, 20 bits for every COEF_W
  localparam int DROP = COEF_F - 15;

  // SAMPLE DELAY LINE
  logic signed [X_W-1:0] x_stage [3:8];

  always_ff @(posedge clk) begin
    x_stage[3] <= x;
    x_stage[4] <= x_stage[3];
    x_stage[5] <= x_stage[4];
    x_stage[6] <= x_stage[5];
    x_stage[7] <= x_stage[6];
    x_stage[8] <= x_stage[7];
  end

  // FULL PRODUCTS
  // verilator lint_off UNUSEDSIGNAL
  logic signed [FIRST_W-1:0]   full1;        // bits 9:0 only carry into bit 10
  logic signed [PRODUCT_W-1:0] full2;
  logic signed [PRODUCT_W-1:0] full3;
  logic signed [PRODUCT_W-1:0] full4;
  // verilator lint_on UNUSEDSIGNAL

  // STEP 1, c4 x + c3
  // t1 is the sum of a W+1 and a W bit value and is kept at W+2 bits, one below the others.
  logic        [FIRST_W-11:0] product1;      // stage 3
  logic        [ACC_W-2:0]    sum1;
  logic signed [ACC_W-2:0]    horner1;       // stage 4

  assign full1 = c4 * x;

  always_ff @(posedge clk) begin
    product1 <= full1[FIRST_W-1:10];
  end

  assign sum1 = {product1[FIRST_W-11], product1[FIRST_W-11:1]}
              + {{2{c3[COEF_W-1]}}, c3}
              + {{(ACC_W-2){1'b0}}, product1[0]};

  always_ff @(posedge clk) begin
    horner1 <= sum1;
  end

  // STEP 2, t1 x + c2
  logic        [PRODUCT_W-11:0] product2;    // stage 5
  logic        [ACC_W-1:0]      sum2;
  logic signed [ACC_W-1:0]      horner2;     // stage 6

  assign full2 = horner1 * x_stage[4];

  always_ff @(posedge clk) begin
    product2 <= full2[PRODUCT_W-1:10];
  end

  assign sum2 = product2[ACC_W:1]
              + {{3{c2[COEF_W-1]}}, c2}
              + {{(ACC_W-1){1'b0}}, product2[0]};

  always_ff @(posedge clk) begin
    horner2 <= sum2;
  end

  // STEP 3, t2 x + c1
  logic        [PRODUCT_W-11:0] product3;    // stage 7
  logic        [ACC_W-1:0]      sum3;
  logic signed [ACC_W-1:0]      horner3;     // stage 8

  assign full3 = horner2 * x_stage[6];

  always_ff @(posedge clk) begin
    product3 <= full3[PRODUCT_W-1:10];
  end

  assign sum3 = product3[ACC_W:1]
              + {{3{c1[COEF_W-1]}}, c1}
              + {{(ACC_W-1){1'b0}}, product3[0]};

  always_ff @(posedge clk) begin
    horner3 <= sum3;
  end

  // STEP 4, t3 x + c0
  logic        [PRODUCT_W-11:0] product4;    // stage 9
  logic        [ACC_W-1:0]      sum4;
  logic        [ACC_W-1:0]      horner4;     // stage 10

  assign full4 = horner3 * x_stage[8];

  always_ff @(posedge clk) begin
    product4 <= full4[PRODUCT_W-1:10];
  end

  assign sum4 = product4[ACC_W:1]
              + {{3{c0[COEF_W-1]}}, c0}
              + {{(ACC_W-1){1'b0}}, product4[0]};

  always_ff @(posedge clk) begin
    horner4 <= sum4;
  end

  // OUTPUT SCALE
  logic [SCALED_W-1:0] scaled;

  if (DROP > 0) begin : g_round
    assign scaled = horner4[ACC_W-1:DROP] + {{(SCALED_W-1){1'b0}}, horner4[DROP-1]};
  end else if (DROP == 0) begin : g_exact
    assign scaled = horner4;
  end else begin : g_widen
    assign scaled = {horner4, {(-DROP){1'b0}}};
  end

  // SATURATE
  logic           overflow;
  logic [Y_W-1:0] clipped;
  logic [Y_W-1:0] y_round;                   // stage 11
  logic [Y_W-1:0] y_out;                     // stage 12

  assign overflow = (scaled[SCALED_W-1:Y_W-1] != {(SCALED_W-Y_W+1){scaled[SCALED_W-1]}});
  assign clipped = overflow ? {scaled[SCALED_W-1], {(Y_W-1){~scaled[SCALED_W-1]}}} : scaled[Y_W-1:0];

  always_ff @(posedge clk) begin
    y_round <= clipped;
    y_out <= y_round;
  end

  assign y = y_out;

endmodule

// Four-lane polynomial corrector with the pipelined active set.
module ale_corrector
  import ale_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [47:0]         x,
  input  logic                x_valid,
  input  logic [5*COEF_W-1:0] shadow_set,
  input  logic                swap_go,
  output logic [5*COEF_W-1:0] active_set,
  output logic                cor_valid,
  output logic [63:0]         cor_data
);

  localparam logic [COEF_W-1:0] UNITY = {2'b01, {COEF_F{1'b0}}};

  // SWAP STROBES
  // swap_go marks the group in stage 1 as the first of the new set. Each copy switches when
  // that group reaches the cycle that reads it: c4 now, c3 one cycle later, c2 three, c1 five
  // and c0 seven. The shadow set is held for those eight cycles, so every copy loads from it.
  logic [SWAP_HOLD-1:1] swap_delay;        // swap_delay[i] is swap_go i cycles ago

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_delay <= '0;
    end else begin
      swap_delay <= {swap_delay[SWAP_HOLD-2:1], swap_go};
    end
  end

  // ACTIVE SET COPIES
  logic [COEF_W-1:0] coef4;
  logic [COEF_W-1:0] coef3;
  logic [COEF_W-1:0] coef2;
  logic [COEF_W-1:0] coef1;
  logic [COEF_W-1:0] coef0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef4 <= '0;
    end else if (swap_go) begin
      coef4 <= shadow_set[4*COEF_W +: COEF_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef3 <= '0;
    end else if (swap_delay[1]) begin
      coef3 <= shadow_set[3*COEF_W +: COEF_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef2 <= '0;
    end else if (swap_delay[3]) begin
      coef2 <= shadow_set[2*COEF_W +: COEF_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef1 <= UNITY;
    end else if (swap_delay[5]) begin
      coef1 <= shadow_set[1*COEF_W +: COEF_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef0 <= '0;
    end else if (swap_delay[7]) begin
      coef0 <= shadow_set[0 +: COEF_W];
    end
  end

  assign active_set = {coef4, coef3, coef2, coef1, coef0};

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ale_lane u_lane (
      .clk(clk),
      .x  (x[lane*X_W +: X_W]),
      .c4 (coef4),
      .c3 (coef3),
      .c2 (coef2),
      .c1 (coef1),
      .c0 (coef0),
      .y  (cor_data[lane*Y_W +: Y_W])
    );
  end

  // VALID PIPELINE, STAGES 3 TO 12
  logic [LATENCY:3] valid_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LATENCY-1:3], x_valid};
    end
  end

  assign cor_valid = valid_stage[LATENCY];

endmodule

// Input and distribution registers of the sample stream.
module ale_ingest
  import ale_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                smp_valid,
  input  logic [47:0]         smp_data,
  input  logic                smp_trig,
  output logic [47:0]         cor_x,
  output logic                cor_x_valid,
  output logic [47:0]         cap_x,
  output logic                cap_x_valid,
  output logic                cap_x_trig,
  output logic [11:0]         pll_x,
  output logic                pll_x_valid
);

  // STAGE 1, WEST PORT REGISTERS
  logic [47:0] in_data;
  logic        in_valid;
  logic        in_trig;

  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_trig <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_trig <= smp_trig;
    end
  end

  // STAGE 2, ONE COPY PER UNIT
  // The three copies carry the same bits. They are kept apart so that each unit is driven
  // from its own registers placed beside it, and synthesis must not merge them.
  logic [47:0] cor_data_q;
  logic [47:0] cap_data_q;
  logic [11:0] pll_data_q;
  logic        cor_valid_q;
  logic        cap_valid_q;
  logic        cap_trig_q;
  logic        pll_valid_q;

  always_ff @(posedge clk) begin
    cor_data_q <= in_data;
    cap_data_q <= in_data;
    pll_data_q <= in_data[11:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cor_valid_q <= 1'b0;
      cap_valid_q <= 1'b0;
      cap_trig_q <= 1'b0;
      pll_valid_q <= 1'b0;
    end else begin
      cor_valid_q <= in_valid;
      cap_valid_q <= in_valid;
      cap_trig_q <= in_valid & in_trig;
      pll_valid_q <= in_valid;
    end
  end

  assign cor_x = cor_data_q;
  assign cor_x_valid = cor_valid_q;
  assign cap_x = cap_data_q;
  assign cap_x_valid = cap_valid_q;
  assign cap_x_trig = cap_trig_q;
  assign pll_x = pll_data_q;
  assign pll_x_valid = pll_valid_q;

endmodule

// Capture write pipeline and readback over the eight capture SRAMs.
module ale_capture
  import ale_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [47:0]         x,
  input  logic                x_valid,
  input  logic                x_trig,
  input  logic                arm,
  input  logic                soft_trig,
  input  logic                abort,
  input  logic                rd_req,
  input  logic [CAP_ADDR_W-1:0] rd_addr,
  output logic                rd_done,
  output logic [63:0]         rd_data,
  output logic                armed,
  output logic                running,
  output logic                done,
  output logic [11:0]         count
);

  localparam int ROW_W = 8;                      // 256 rows a macro
  localparam int MACRO_W = CAP_ADDR_W - ROW_W;

  // CAPTURE CONTROL
  logic                arm_accept;
  logic                start;
  logic                accept;
  logic                last_word;
  logic                trig_pending;
  logic [CAP_ADDR_W:0] word_count;

  assign arm_accept = arm & ~armed & ~running;
  assign start = armed & x_valid & (x_trig | trig_pending);
  assign accept = ~abort & (start | (running & x_valid));
  assign last_word = (word_count == (CAP_ADDR_W+1)'(CAP_WORDS - 1));

  // An abort in the cycle of an accepted arm leaves the capture idle with an empty buffer,
  // as if the arm had acted first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      trig_pending <= 1'b0;
      word_count <= '0;
    end else if (abort) begin
      armed <= 1'b0;
      running <= 1'b0;
      trig_pending <= 1'b0;
      if (arm_accept) begin
        done <= 1'b0;
        word_count <= '0;
      end
    end else if (arm_accept) begin
      armed <= 1'b1;
      done <= 1'b0;
      trig_pending <= soft_trig;
      word_count <= '0;
    end else if (accept) begin
      armed <= 1'b0;
      running <= ~last_word;
      done <= last_word;
      trig_pending <= 1'b0;
      word_count <= word_count + 1'b1;
    end else if (armed & soft_trig) begin
      trig_pending <= 1'b1;
    end
  end

  assign count = word_count;

  // READ REQUEST
  // A read waits for a cycle without a capture write, so a request during a capture can
  // neither stall nor corrupt it.
  logic                  rd_pending;
  logic                  rd_issue;
  logic [CAP_ADDR_W-1:0] rd_word;

  assign rd_issue = rd_pending & ~accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_pending <= 1'b0;
    end else if (rd_req) begin
      rd_pending <= 1'b1;
    end else if (rd_issue) begin
      rd_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      rd_word <= rd_addr;
    end
  end

  // CLOCK GATE
  logic                  gclk;
  logic                  gate_en;
  logic [CAP_MACROS-1:0] mem_ce;

  assign gate_en = armed | running | rd_pending | (|mem_ce);

  ale_clock_gate u_gate (
    .clk      (clk),
    .en       (gate_en),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .gclk     (gclk)
  );

  // MACRO PIN REGISTERS
  logic [MACRO_W-1:0] write_macro;
  logic [MACRO_W-1:0] read_macro;
  logic               mem_we;
  logic [ROW_W-1:0]   mem_row;
  logic [47:0]        mem_codes;
  logic [63:0]        mem_wdata;

  assign write_macro = word_count[CAP_ADDR_W-1:ROW_W];
  assign read_macro = rd_word[CAP_ADDR_W-1:ROW_W];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end else if (accept) begin
      mem_ce <= CAP_MACROS'(1) << write_macro;
      mem_we <= 1'b1;
    end else if (rd_issue) begin
      mem_ce <= CAP_MACROS'(1) << read_macro;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= '0;
      mem_we <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (accept) begin
      mem_row <= word_count[ROW_W-1:0];
      mem_codes <= x;
    end else if (rd_issue) begin
      mem_row <= rd_word[ROW_W-1:0];
    end
  end

  // Codes are sign-extended after the register, so no flop holds a copy of a sign bit.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_extend
    assign mem_wdata[lane*16 +: 16] = {{(16-X_W){mem_codes[lane*X_W+X_W-1]}}, mem_codes[lane*X_W +: X_W]};
  end

  // CAPTURE SRAMS
  logic [63:0] macro_rdata [CAP_MACROS];

  for (genvar m = 0; m < CAP_MACROS; m++) begin : g_sram
    ale_sram_256x64 u_sram (
      .clk  (gclk),
      .ce   (mem_ce[m]),
      .we   (mem_we),
      .addr (mem_row),
      .wdata(mem_wdata),
      .rdata(macro_rdata[m])
    );
  end

  // READBACK
  // The macro output is meaningful only in the cycle after its read, so the selected
  // output is sampled then and held for the register file.
  logic               rd_in_macro;
  logic               rd_sample;
  logic [MACRO_W-1:0] rd_macro_q;
  logic [MACRO_W-1:0] rd_sample_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_in_macro <= 1'b0;
      rd_sample <= 1'b0;
      rd_done <= 1'b0;
    end else begin
      rd_in_macro <= rd_issue;
      rd_sample <= rd_in_macro;
      rd_done <= rd_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_issue) begin
      rd_macro_q <= read_macro;
    end
    rd_sample_macro <= rd_macro_q;
  end

  always_ff @(posedge clk) begin
    if (rd_sample) begin
      rd_data <= macro_rdata[rd_sample_macro];
    end
  end

endmodule

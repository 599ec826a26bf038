`timescale 1ns/1ps
module lms_tone_tb;

  import ale_pkg::*;

  localparam real PI = 3.14159265358979;
  localparam real AMPLITUDE = 1800.0;
  localparam real THIRD = 20.0;
  localparam int  PERIOD_SAMPLES = 12288;           // a tone period of every allowed bin, in samples
  localparam int  MEASURE_CYCLES = 8 * PERIOD_SAMPLES / 4;
  localparam int  LOCK_CYCLES = 12_000;
  localparam int  SETTLED_FROM = 47;                // updates 47 to 76 are judged
  localparam int  UPDATES = 76;
  localparam real ORTH3_BAND = 0.07;                // of the first-order equilibrium
  localparam int  ORTH_EVEN_LIMIT = 100;
  localparam real THIRD_AFTER_LIMIT = 32.0;         // codes of y, 20 dB under the 320 of the input
  localparam real ADDED_LIMIT = 16.0;               // codes of y, for the harmonics that the input lacks
  localparam int  RESTART_UPDATES = 12;
  localparam real RESTART_BAND = 0.05;              // of the first-order equilibrium, about the settled ORTH3
  localparam int  WARM_CYCLES = 8 * 2 * 1024;       // eight windows of WIN 6, strobes in alternate cycles

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_trig = 1'b0;
  logic        cor_valid;
  logic [63:0] cor_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ale_top dut (.*);

  // CLOCKS
  real period_ns = 1.17647;
  real pclk_half = 5.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(1.3);
    forever #(pclk_half) pclk = ~pclk;
  end

  // CASE
  int  tone_bin = 149;
  real phase = 0.3;
  int  failures = 0;

  task automatic fail(input string what);
    failures++;
    $display("lms-tone: FAIL, bin %0d phase %0.3f: %s", tone_bin, phase, what);
  endtask

  // SAMPLES
  // Sample n of lane l in cycle c is n = 4 c + l, each lane rounded to a 12-bit code.
  longint cycle = 0;

  function automatic logic [11:0] code_at(input longint n);
    real theta;
    real value;
    theta = 2.0 * PI * real'(tone_bin) * real'(n) / real'(PERIOD_SAMPLES) + phase;
    value = AMPLITUDE * $cos(theta) + THIRD * $cos(3.0 * theta);
    return 12'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    smp_valid <= 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      smp_data[12*lane +: 12] <= code_at(4 * (cycle + 1) + lane);
    end
  end

  // OUTPUT HARMONICS
  // Sums of y times exp(-j g theta) over every lane of exactly eight tone periods, with theta the phase
  // of the input sample that the output sample was computed from (LATENCY cycles earlier). A window
  // one cycle longer would leak about a code of the fundamental into every sum.
  bit  measuring = 1'b0;
  real sum_re [5];
  real sum_im [5];
  int  measured = 0;

  always @(posedge clk) begin
    if (measuring && cor_valid && measured < 4 * MEASURE_CYCLES) begin
      for (int lane = 0; lane < 4; lane++) begin
        real theta;
        real y;
        theta = 2.0 * PI * real'(tone_bin) * real'(4 * (cycle - LATENCY) + lane) / real'(PERIOD_SAMPLES) + phase;
        y = real'($signed(cor_data[16*lane +: 16]));
        for (int g = 1; g < 5; g++) begin
          sum_re[g] += y * $cos(real'(g) * theta);
          sum_im[g] -= y * $sin(real'(g) * theta);
        end
      end
      measured += 4;
    end
  end

  task automatic measure(output real level [5]);
    for (int g = 0; g < 5; g++) begin
      sum_re[g] = 0.0;
      sum_im[g] = 0.0;
    end
    measured = 0;
    measuring = 1'b1;
    wait (measured == 4 * MEASURE_CYCLES);
    measuring = 1'b0;
    for (int g = 1; g < 5; g++) begin
      level[g] = 2.0 * $sqrt(sum_re[g] ** 2 + sum_im[g] ** 2) / real'(measured);
    end
  endtask

  // WINDOW ARITHMETIC
  // The note's arithmetic, run beside the LMS from the PLL's outputs and lane 0 of the corrected
  // samples: the canceller, the residual, the four sums, and each update of a2 to a4 and alpha.
  // It samples on the falling edge, when every register of the cycle has settled, and it reads the
  // LMS's state and registers by name, so it is compiled only for RTL that has the canceller.
  int checked_updates = 0;
  int checked_windows = 0;
  int checked_strobes = 0;

`ifdef LMS_WINDOW_ARITHMETIC
  localparam int TAP_DELAY = LMS_TAP_LAT - PLL_REP_LAT;
  localparam int ACCUMULATE = 2;
  localparam int UPDATE = 3;
  localparam int APPLY = 4;

  logic signed [12:0] u_line [TAP_DELAY+1];
  logic [2:0]         sign_line [TAP_DELAY+1];
  logic               strobe_line [TAP_DELAY+1];
  longint             ref_acc [4] = '{0, 0, 0, 0};
  longint             ref_sums [4];
  longint             ref_a [5];
  longint             ref_alpha;
  bit                 compare_next = 1'b0;
  bit                 compare_alpha_next = 1'b0;

  function automatic longint clip(input longint value, input int width);
    longint high;
    high = (longint'(1) << (width - 1)) - 1;
    return value > high ? high : (value < -high - 1 ? -high - 1 : value);
  endfunction

  function automatic longint round_shift(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  always @(negedge clk) begin
    int state;
    state = int'(dut.u_lms.state);
    for (int i = TAP_DELAY; i > 0; i--) begin
      u_line[i] = u_line[i-1];
      sign_line[i] = sign_line[i-1];
      strobe_line[i] = strobe_line[i-1];
    end
    u_line[0] = dut.rep_u;
    sign_line[0] = dut.rep_sign;
    strobe_line[0] = dut.rep_strobe;

    // the comparisons of the steps made in the cycle before
    if (compare_next) begin
      compare_next = 1'b0;
      checked_updates++;
      for (int h = 2; h < 5; h++) begin
        if (longint'($signed(dut.u_lms.a[h])) != ref_a[h])
          fail($sformatf("update %0d: a%0d reads %0d, the note's arithmetic gives %0d", checked_updates, h,
                         longint'($signed(dut.u_lms.a[h])), ref_a[h]));
      end
    end
    if (compare_alpha_next) begin
      compare_alpha_next = 1'b0;
      checked_windows++;
      if (longint'(dut.u_lms.alpha) != ref_alpha)
        fail($sformatf("window %0d: alpha reads %0d, the note's arithmetic gives %0d", checked_windows,
                       longint'(dut.u_lms.alpha), ref_alpha));
    end

    // sums
    if (state == ACCUMULATE && strobe_line[TAP_DELAY] && cor_valid) begin
      longint fund;
      longint r;
      fund = clip(((longint'(dut.u_lms.alpha) >>> 4) * longint'(u_line[TAP_DELAY])) >>> 5, 17);
      r = clip(longint'($signed(cor_data[15:0])) - fund, 16);
      for (int h = 0; h < 3; h++) begin
        ref_acc[h] += sign_line[TAP_DELAY][h] ? r : -r;
      end
      ref_acc[3] += u_line[TAP_DELAY] >= 0 ? r : -r;
      checked_strobes++;
    end else if (state != ACCUMULATE) begin
      if (state == UPDATE) begin
        ref_sums = ref_acc;
        if (dut.u_lms.go) begin
          ref_alpha = clip(longint'(dut.u_lms.alpha) + round_shift(ref_sums[3], int'(dut.lms_win) + 4), 16);
          compare_alpha_next = 1'b1;
        end
      end
      for (int h = 0; h < 4; h++) begin
        ref_acc[h] = 0;
      end
    end

    // update
    if (state == APPLY && !dut.u_lms.load_valid) begin
      int shift;
      shift = int'(dut.lms_win) + 4 + int'(dut.lms_mu) + 15 - COEF_F;
      for (int h = 2; h < 5; h++) begin
        ref_a[h] = clip(longint'($signed(dut.u_lms.a[h])) - clip(round_shift(ref_sums[h-2], shift), COEF_W + 1), COEF_W);
      end
      compare_next = 1'b1;
    end
  end
`endif

  // APB
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    if (apb_pslverr)
      fail($sformatf("pslverr at %h", addr));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    apb(1'b1, addr, data, ignored);
  endtask

  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    apb(1'b0, addr, '0, data);
  endtask

  function automatic longint orth(input logic [31:0] data);
    logic [COEF_W-1:0] field;
    field = data[COEF_W-1:0];
    return longint'($signed(field));
  endfunction

  // REGISTER VALUES OF A BIN
  function automatic logic [31:0] osc_k_code(input int bin);
    real value;
    value = $cos(2.0 * PI * real'(bin) / 1536.0) * 8192.0;
    return 32'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5)) & 32'h3FFF;
  endfunction

  function automatic logic [31:0] osc_q_code(input int bin);
    return 32'($rtoi($tan(PI * real'(bin) / 1536.0) * 4096.0 + 0.5));
  endfunction

  // The tone rule of the note "Interface": a harmonic from the 2nd to the 4th may not fold to within 16 bins
  // of the tone, its image or DC, or within 40 bins where k = 3 (|k B| mod 1536).
  function automatic bit tone_allowed(input int bin);
    bit apart;
    apart = 1'b1;
    for (int k = 2; k < 6; k++) begin
      int rest;
      int fold;
      rest = (k * bin) % 1536;
      fold = rest < 1536 - rest ? rest : 1536 - rest;
      if (fold <= (k == 3 ? 40 : 16))
        apart = 1'b0;
    end
    return bin >= 128 && bin <= 640 && bin % 2 != 0 && bin % 3 != 0 && apart;
  endfunction

  // RUN
  real    harm_before [5];
  real    harm_after [5];
  longint orth2 [$];
  longint orth3 [$];
  longint orth4 [$];
  longint restart2 [$];
  longint restart3 [$];
  longint restart4 [$];
  real    harm_restart [5];

  initial begin
    logic [31:0] data;
    int          count;
    int          deadline;
    real         equilibrium;
    real         mean3;
    bit          allowed;

    void'($value$plusargs("bin=%d", tone_bin));
    void'($value$plusargs("phase=%f", phase));
    allowed = tone_allowed(tone_bin);
    mean3 = 0.0;
    equilibrium = -(THIRD / 2048.0) / ((AMPLITUDE / 2048.0) ** 3) * real'(longint'(1) << COEF_F);

    repeat (4) @(posedge pclk);
    presetn = 1'b1;
    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // programming example
    wr(A_TONE, tone_bin);
    wr(A_OSC_K, osc_k_code(tone_bin));
    wr(A_OSC_Q, osc_q_code(tone_bin));
    wr(A_LMS_CFG, 32'h106);
    rd(A_STATUS, data);
    if (data[1] !== allowed)
      fail($sformatf("TONE_ALLOWED %b, the tone rule gives %b", data[1], allowed));
    measure(harm_before);

    wr(A_CTRL, 32'h1);
    deadline = cycle + LOCK_CYCLES;
    do begin
      rd(A_STATUS, data);
      if (cycle > deadline) begin
        fail("no lock");
        $finish;
      end
    end while (data[0] !== 1'b1);

    wr(A_CTRL, 32'h3);
    count = 0;
    deadline = cycle + 3_000 * UPDATES;
    while (count < UPDATES) begin
      rd(A_LMS_COUNT, data);
      if (cycle > deadline) begin
        fail($sformatf("%0d updates by cycle %0d", count, cycle));
        break;
      end
      if (!allowed && cycle > deadline - 3_000 * (UPDATES - 4)) begin
        break;
      end
      if (data[15:0] != count) begin
        if (data[15:0] != count + 1)
          fail($sformatf("LMS_COUNT from %0d to %0d between two polls", count, data[15:0]));
        count = data[15:0];
        rd(A_ORTH0 + 12'h8, data);
        orth2.push_back(orth(data));
        rd(A_ORTH0 + 12'hC, data);
        orth3.push_back(orth(data));
        rd(A_ORTH0 + 12'h10, data);
        orth4.push_back(orth(data));
      end
    end
    measure(harm_after);

    // restart from the adapted set: LMS_EN off for 2,000 cycles and on again
    if (allowed && orth3.size() >= UPDATES) begin
      longint restart_cycle;
      longint first_update = -1;
      wr(A_CTRL, 32'h1);
      repeat (2000) @(posedge clk);
      rd(A_LMS_COUNT, data);
      count = data[15:0];
      wr(A_CTRL, 32'h3);
      restart_cycle = cycle;
      deadline = cycle + WARM_CYCLES + 3_000 * RESTART_UPDATES;
      while (restart3.size() < RESTART_UPDATES && cycle < deadline) begin
        rd(A_LMS_COUNT, data);
        if (data[15:0] != count) begin
          count = data[15:0];
          if (first_update < 0)
            first_update = cycle;
          rd(A_ORTH0 + 12'h8, data);
          restart2.push_back(orth(data));
          rd(A_ORTH0 + 12'hC, data);
          restart3.push_back(orth(data));
          rd(A_ORTH0 + 12'h10, data);
          restart4.push_back(orth(data));
        end
      end
      measure(harm_restart);
      // The first update after the restart comes after the windows that step alpha alone.
      if (first_update >= 0 && first_update - restart_cycle < WARM_CYCLES)
        fail($sformatf("first update %0d cycles after the restart, before eight windows", first_update - restart_cycle));
      $display("lms-tone: restart, first update %0d cycles after, ORTH3 %0d to %0d, h3 %0.1f h2 %0.1f h4 %0.1f",
               first_update - restart_cycle, restart3.min()[0], restart3.max()[0], harm_restart[3], harm_restart[2],
               harm_restart[4]);
    end

    // verdict
    if (allowed) begin
      mean3 = 0.0;
      for (int i = SETTLED_FROM - 1; i < UPDATES && i < orth3.size(); i++) begin
        mean3 += real'(orth3[i]) / real'(UPDATES - SETTLED_FROM + 1);
        if (orth2[i] > ORTH_EVEN_LIMIT || orth2[i] < -ORTH_EVEN_LIMIT || orth4[i] > ORTH_EVEN_LIMIT || orth4[i] < -ORTH_EVEN_LIMIT)
          fail($sformatf("update %0d: ORTH2 %0d, ORTH4 %0d", i + 1, orth2[i], orth4[i]));
      end
      if (orth3.size() < UPDATES)
        fail($sformatf("only %0d updates", orth3.size()));
      else if (mean3 > equilibrium * (1.0 - ORTH3_BAND) || mean3 < equilibrium * (1.0 + ORTH3_BAND))
        fail($sformatf("ORTH3 %0.0f over updates %0d to %0d, %0.0f +-%0.0f%%", mean3, SETTLED_FROM, UPDATES,
                       equilibrium, 100.0 * ORTH3_BAND));
      if (harm_after[3] > THIRD_AFTER_LIMIT)
        fail($sformatf("3rd harmonic %0.1f codes after, %0.1f before", harm_after[3], harm_before[3]));
      if (restart3.size() < RESTART_UPDATES)
        fail($sformatf("%0d updates after the restart", restart3.size()));
      for (int i = 0; i < restart3.size(); i++) begin
        real distance;
        distance = real'(restart3[i]) - mean3;
        if (distance > -RESTART_BAND * equilibrium || distance < RESTART_BAND * equilibrium)
          fail($sformatf("restart, update %0d: ORTH3 %0d against %0.0f settled", i + 1, restart3[i], mean3));
        if (restart2[i] > ORTH_EVEN_LIMIT || restart2[i] < -ORTH_EVEN_LIMIT || restart4[i] > ORTH_EVEN_LIMIT || restart4[i] < -ORTH_EVEN_LIMIT)
          fail($sformatf("restart, update %0d: ORTH2 %0d, ORTH4 %0d", i + 1, restart2[i], restart4[i]));
      end
      if (harm_restart[3] > THIRD_AFTER_LIMIT || harm_restart[2] > ADDED_LIMIT || harm_restart[4] > ADDED_LIMIT)
        fail($sformatf("after the restart: harmonics 2nd %0.1f, 3rd %0.1f, 4th %0.1f codes", harm_restart[2],
                       harm_restart[3], harm_restart[4]));
    end else begin
      rd(A_LMS_COUNT, data);
      if (data !== 32'h0 || orth3.size() != 0)
        fail($sformatf("a refused tone adapted: LMS_COUNT %0d", data));
      rd(A_STATUS, data);
      if (data[2] !== 1'b0)
        fail("LMS_ACTIVE on a refused tone");
      if (harm_after[3] < harm_before[3] - 1.0 || harm_after[3] > harm_before[3] + 1.0)
        fail($sformatf("3rd harmonic %0.1f codes after, %0.1f before, on a refused tone", harm_after[3], harm_before[3]));
    end
    if (harm_after[2] > ADDED_LIMIT || harm_after[4] > ADDED_LIMIT)
      fail($sformatf("harmonics added: 2nd %0.1f, 4th %0.1f codes", harm_after[2], harm_after[4]));
    $display("lms-tone: bin %0d phase %0.3f allowed %0b updates %0d ORTH3 %0.0f (first-order %0.0f) last ORTH2 %0d ORTH4 %0d h3 %0.1f -> %0.1f h2 %0.1f h4 %0.1f",
             tone_bin, phase, allowed, orth3.size(), mean3, equilibrium, orth2.size() ? orth2[$] : 0,
             orth4.size() ? orth4[$] : 0, harm_before[3], harm_after[3], harm_after[2], harm_after[4]);
`ifdef LMS_WINDOW_ARITHMETIC
    if (allowed && checked_updates < UPDATES)
      fail($sformatf("the window arithmetic was checked on %0d updates", checked_updates));
    $display("lms-tone: window arithmetic checked on %0d updates, %0d steps of alpha and %0d strobes", checked_updates,
             checked_windows, checked_strobes);
`endif
    if (failures == 0)
      $display("lms-tone: PASS, bin %0d phase %0.3f", tone_bin, phase);
    $finish;
  end

endmodule

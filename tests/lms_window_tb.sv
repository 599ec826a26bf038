`timescale 1ns/1ps
module lms_window_tb;

  import ale_pkg::*;

  localparam real CLK_HALF = 0.588235;
  localparam int TAP_DELAY = LMS_TAP_LAT - PLL_REP_LAT;
  localparam int SETTLE_CYCLES = LATENCY + 4;
  localparam int START = 6;                          // reset ends and LMS_EN rises in this cycle
  localparam int OPEN_AFTER_GO = SETTLE_CYCLES + 1;  // one IDLE cycle with the conditions met, then SETTLE
  localparam int OPEN_AFTER_ACK = SETTLE_CYCLES + 2;
  localparam int UPDATE_LATENCY = 3;                 // last strobe, UPDATE, APPLY, new set
  localparam int ACK_DELAY = 3;                      // write-back acknowledged this many cycles after the request
  localparam int LOAD_CYCLES = 8;
  localparam int WRITE_SLACK = SETTLE_CYCLES + 16;   // a window in flight at the write, its write-back and SETTLE
  localparam longint ONE = longint'(1) << COEF_F;
  localparam longint WATCHDOG_CYCLES = 600_000;

  // PORTS
  logic                clk = 1'b0;
  logic                rst_n = 1'b0;
  logic                test_mode = 1'b0;
  logic                lms_en = 1'b0;
  logic [3:0]          win = 4'd4;
  logic [3:0]          mu = 4'd2;
  logic                cfg_write = 1'b0;
  logic                pll_locked = 1'b1;
  logic                tone_allowed = 1'b1;
  logic                rep_strobe = 1'b0;
  logic [2:0]          rep_sign = '0;
  logic signed [12:0]  rep_u = '0;                 // no fundamental: the canceller's output stays 0
  logic [15:0]         y = '0;
  logic                y_valid = 1'b0;
  logic                load_valid = 1'b0;
  logic [5*COEF_W-1:0] load_set = '0;
  logic [BIN_W-1:0]    load_bin = '0;
  logic                load_busy = 1'b0;
  logic                wb_req;
  logic [BIN_W-1:0]    wb_bin;
  logic [5*COEF_W-1:0] wb_set;
  logic [15:0]         wb_count;
  logic                wb_ack = 1'b0;
  logic [5*COEF_W-1:0] orth_set;
  logic                orth_changed;
  logic                orth_from_update;
  logic                active_current = 1'b1;
  logic                lms_active;
  logic [15:0]         lms_count;
  logic [BIN_W-1:0]    orth_bin;

  // Connected by name, so that a copy of ale_lms without cfg_write or rep_u compiles too. A copy with
  // the windows that step alpha alone (LMS_WARM_WINDOWS) is run without them, since this test follows
  // each window to its update.
`ifdef LMS_WARM_WINDOWS
  ale_lms #(.WARM_WINDOWS(0)) dut (.*);
`else
  ale_lms dut (.*);
`endif

  always #CLK_HALF clk = ~clk;

  // RESULTS
  int    failures = 0;
  int    cases = 0;
  int    failed_cases = 0;
  bit    case_failed = 1'b0;
  int    updates = 0;
  string case_name = "reset";

  task automatic fail(input string what);
    failures++;
    if (!case_failed) begin
      failed_cases++;
    end
    case_failed = 1'b1;
    $display("lms-window: FAIL, %s: %s", case_name, what);
  endtask

  // STIMULUS
  // Every input is a function of the cycle, so that the testbench can look ahead to a window's last strobe.
  function automatic longint unsigned mix(input longint unsigned value);
    value ^= value >> 33;
    value *= 64'hFF51_AFD7_ED55_8CCD;
    value ^= value >> 33;
    value *= 64'hC4CE_B9FE_1A85_EC53;
    value ^= value >> 33;
    return value;
  endfunction

  function automatic bit strobe_at(input longint c);
    return c >= START && c % 2 == 0;
  endfunction

  function automatic bit valid_at(input longint c);
    return mix(longint'(c) + 64'h1_0000_0000) % 8 != 0;
  endfunction

  function automatic logic [2:0] sign_at(input longint c);
    longint unsigned bits;
    bits = mix(c);
    return bits[2:0];
  endfunction

  // The sample carries a fixed share of each replica of its strobe, so that every sum grows steadily with the window.
  function automatic longint sample_at(input longint c);
    logic [2:0] signs;
    longint     noise;
    signs = sign_at(c - TAP_DELAY);
    noise = longint'(mix(longint'(c) + 64'h2_0000_0000) % 4001) - 2000;
    return (signs[0] ? 3000 : -3000) - (signs[1] ? 1500 : -1500) + (signs[2] ? 700 : -700) + noise;
  endfunction

  function automatic bit tap_at(input longint c);
    return strobe_at(c - TAP_DELAY) && valid_at(c);
  endfunction

  // Cycle of the n-th counted strobe from cycle `from` on.
  function automatic longint nth_tap(input longint from, input int n);
    int count;
    count = 0;
    for (longint c = from; ; c++) begin
      if (tap_at(c)) begin
        count++;
        if (count == n) begin
          return c;
        end
      end
    end
  endfunction

  function automatic int window_strobes(input int window);
    return 1 << (window + 4);
  endfunction

  // REFERENCE ARITHMETIC
  function automatic longint saturate(input longint value, input int width);
    longint high;
    high = (longint'(1) << (width - 1)) - 1;
    if (value > high) begin
      return high;
    end
    if (value < -high - 1) begin
      return -high - 1;
    end
    return value;
  endfunction

  function automatic int update_shift(input int window, input int step);
    return window + 4 + step + 15 - COEF_F;
  endfunction

  function automatic longint coefficient(input logic [5*COEF_W-1:0] set, input int index);
    logic [COEF_W-1:0] field;
    field = set[index*COEF_W +: COEF_W];
    return longint'($signed(field));
  endfunction

  // LMS_CFG
  // The register takes a write at the end of the cycle with cfg_write high, as the register file does.
  logic [3:0] next_win = 4'd4;
  logic [3:0] next_mu = 4'd2;

  always @(posedge clk) begin
    if (cfg_write) begin
      win <= next_win;
      mu <= next_mu;
    end
  end

  longint cfg_from [$] = '{0};                     // LMS_CFG holds cfg_win and cfg_mu from this cycle on
  int     cfg_win [$] = '{4};
  int     cfg_mu [$] = '{2};

  function automatic int cfg_at(input longint c);
    for (int i = cfg_from.size() - 1; i > 0; i--) begin
      if (cfg_from[i] <= c) begin
        return i;
      end
    end
    return 0;
  endfunction

  // SCHEDULE
  longint cycle = 0;
  longint write_cycle = -1;
  int     write_win;
  int     write_mu;
  longint load_start = -1;
  logic [5*COEF_W-1:0] load_value;
  longint load_from [$];
  longint load_until [$];

  // COUNTED STROBES
  typedef longint sums_t [3];
  sums_t  tap_sums [$];                           // sums of the strobes before each one, per harmonic
  longint tap_cycle [$];
  int     tap_index [longint];

  // UPDATE RECORD
  longint open_cycle = -1;                         // first cycle of the next window, while no write has intervened
  longint last_update_strobe = -1;
  int     updated_strobes [longint];              // last strobe of every window updated
  int     request_age = 0;
  logic [5*COEF_W-1:0] orth_before;
  logic [15:0]         count_before;

  task automatic check_update();
    longint strobe_cycle;
    int     index;
    int     entry;
    int     next;
    int     strobes;
    int     shift;
    longint first;
    longint sum;
    longint expected;
    longint delta [3];
    bit     wrong;
    string  seen;

    updates++;
    strobe_cycle = cycle - UPDATE_LATENCY;
    last_update_strobe = strobe_cycle;
    updated_strobes[strobe_cycle] = 1;
    seen = $sformatf("update in cycle %0d steps a2..a4 by (%0d %0d %0d)", cycle,
                     coefficient(orth_before, 2) - coefficient(orth_set, 2),
                     coefficient(orth_before, 3) - coefficient(orth_set, 3),
                     coefficient(orth_before, 4) - coefficient(orth_set, 4));

    // count and write-back
    if (lms_count !== count_before + 16'd1) begin
      fail($sformatf("LMS_COUNT %0d after %0d", lms_count, count_before));
    end
    if (wb_set !== orth_set || wb_count !== lms_count || wb_bin !== orth_bin) begin
      fail($sformatf("write-back holds count %0d, bin %0d and a set other than the new one", wb_count, wb_bin));
    end
    if (orth_set[2*COEF_W-1:0] !== orth_before[2*COEF_W-1:0]) begin
      fail($sformatf("update in cycle %0d changes a0 or a1", cycle));
    end

    // window of the setting at its last strobe
    if (!tap_index.exists(strobe_cycle)) begin
      fail($sformatf("%s without a counted strobe %0d cycles earlier", seen, UPDATE_LATENCY));
      open_cycle = -1;
      return;
    end
    index = tap_index[strobe_cycle];
    entry = cfg_at(strobe_cycle);
    next = cfg_at(strobe_cycle + 1);
    strobes = window_strobes(cfg_win[entry]);
    shift = update_shift(cfg_win[entry], cfg_mu[entry]);
    if (index + 1 < strobes) begin
      fail($sformatf("%s after %0d strobes, short of a window of %0d", seen, index + 1, strobes));
      open_cycle = -1;
      return;
    end
    first = tap_cycle[index + 1 - strobes];
    for (int i = 0; i < load_from.size(); i++) begin
      if (load_from[i] <= strobe_cycle + 1 && load_until[i] > first) begin
        fail($sformatf("%s on a window across the load in cycle %0d", seen, load_from[i]));
      end
    end

    // a_h - round(acc_h, shift), saturated
    wrong = 1'b0;
    for (int h = 0; h < 3; h++) begin
      sum = tap_sums[index + 1][h] - tap_sums[index + 1 - strobes][h];
      delta[h] = saturate((sum + (longint'(1) << (shift - 1))) >>> shift, COEF_W + 1);
      expected = saturate(coefficient(orth_before, h + 2) - delta[h], COEF_W);
      if (coefficient(orth_set, h + 2) != expected) begin
        wrong = 1'b1;
      end
    end

    // The step is taken in the cycle after the last strobe, so a write in the cycle of that strobe leaves no single
    // setting for the window, and it must be discarded.
    if (cfg_win[next] != cfg_win[entry] || cfg_mu[next] != cfg_mu[entry]) begin
      fail($sformatf("%s on a window whose last strobe meets the LMS_CFG write in cycle %0d, a full window at WIN %0d, MU %0d steps by (%0d %0d %0d)",
                     seen, strobe_cycle, cfg_win[entry], cfg_mu[entry], delta[0], delta[1], delta[2]));
    end else if (wrong) begin
      fail($sformatf("%s, expected (%0d %0d %0d) for %0d strobes at WIN %0d, MU %0d", seen, delta[0], delta[1], delta[2],
                     strobes, cfg_win[entry], cfg_mu[entry]));
    end

    // cadence
    if (open_cycle >= 0 && first != nth_tap(open_cycle, 1)) begin
      fail($sformatf("window of the update in cycle %0d opens with the strobe of cycle %0d, expected the first from cycle %0d",
                     cycle, first, open_cycle));
    end
    open_cycle = -1;
  endtask

  // DRIVER AND MONITOR
  // Inputs change at the falling edge, so a value set for cycle c is sampled by the edge that ends c.
  always @(negedge clk) begin
    sums_t sums;
    logic [2:0] signs;
    longint sample;

    cycle++;
    rst_n = cycle >= START;
    lms_en = cycle >= START;
    rep_strobe = strobe_at(cycle);
    rep_sign = sign_at(cycle);
    y_valid = valid_at(cycle);
    sample = sample_at(cycle);
    y = sample[15:0];

    // LMS_CFG write
    cfg_write = cycle == write_cycle;
    if (cfg_write) begin
      next_win = write_win;
      next_mu = write_mu;
      cfg_from.push_back(cycle + 1);
      cfg_win.push_back(write_win);
      cfg_mu.push_back(write_mu);
      open_cycle = -1;
    end

    // load
    load_busy = load_start >= 0 && cycle >= load_start && cycle < load_start + LOAD_CYCLES;
    load_valid = load_start >= 0 && cycle == load_start + LOAD_CYCLES - 2;
    load_set = load_value;
    if (cycle == load_start) begin
      load_from.push_back(load_start);
      load_until.push_back(load_start + LOAD_CYCLES);
    end
    if (load_start >= 0 && cycle == load_start + LOAD_CYCLES) begin
      open_cycle = cycle + OPEN_AFTER_GO;
    end

    // write-back acknowledge
    request_age = wb_req === 1'b1 ? request_age + 1 : 0;
    wb_ack = request_age == ACK_DELAY + 1;
    if (wb_ack && !load_busy) begin
      open_cycle = cycle + OPEN_AFTER_ACK;
    end

    // counted strobes
    if (tap_sums.size() == 0) begin
      sums = '{0, 0, 0};
      tap_sums.push_back(sums);
    end
    if (tap_at(cycle)) begin
      signs = sign_at(cycle - TAP_DELAY);
      sums = tap_sums[$];
      for (int h = 0; h < 3; h++) begin
        sums[h] += signs[h] ? sample : -sample;
      end
      tap_index[cycle] = tap_cycle.size();
      tap_cycle.push_back(cycle);
      tap_sums.push_back(sums);
    end

    // outputs
    if (cycle > START) begin
      if (orth_from_update === 1'b1) begin
        check_update();
      end else if (orth_set !== orth_before && orth_changed !== 1'b1) begin
        fail($sformatf("orthogonal set changes in cycle %0d with orth_changed low", cycle));
      end
      if (load_start >= 0 && cycle == load_start + LOAD_CYCLES - 1 && orth_set !== load_value) begin
        fail($sformatf("orthogonal set after the load in cycle %0d differs from the set loaded", cycle - 1));
      end
    end
    orth_before = orth_set;
    count_before = lms_count;

    if (cycle > WATCHDOG_CYCLES) begin
      $display("lms-window: FAIL, %s: watchdog at cycle %0d", case_name, cycle);
      $fatal(1);
    end
  end

  // SEQUENCE STEPS
  task automatic wait_cycle(input longint c);
    while (cycle < c) begin
      @(posedge clk);
    end
  endtask

  function automatic logic [5*COEF_W-1:0] make_set(input longint a2, input longint a3, input longint a4);
    logic [5*COEF_W-1:0] set;
    set = '0;
    set[1*COEF_W +: COEF_W] = COEF_W'(ONE);
    set[2*COEF_W +: COEF_W] = COEF_W'(a2);
    set[3*COEF_W +: COEF_W] = COEF_W'(a3);
    set[4*COEF_W +: COEF_W] = COEF_W'(a4);
    return set;
  endfunction

  task automatic write_cfg(input longint at, input int window, input int step);
    write_win = window;
    write_mu = step;
    write_cycle = at;
    wait_cycle(at + 1);
  endtask

  // A load holds the LMS idle, and LMS_CFG is written under it so that the first window is counted with the new
  // values whether or not the write discards. Returns the first cycle of that window.
  task automatic restart(input int window, input int step, input logic [5*COEF_W-1:0] set, output longint opens);
    load_value = set;
    load_start = cycle + 3;
    write_cfg(load_start + 2, window, step);
    wait_cycle(load_start + LOAD_CYCLES);
    opens = load_start + LOAD_CYCLES + OPEN_AFTER_GO;
  endtask

  task automatic start_case(input string name);
    cases++;
    case_name = name;
    case_failed = 1'b0;
  endtask

  // Waits for a given number of updates, each due within a window and its overhead.
  task automatic await_updates(input int count, input int window);
    int     first;
    longint deadline;
    first = updates;
    deadline = nth_tap(cycle, count * window_strobes(window)) + count * (WRITE_SLACK + UPDATE_LATENCY);
    while (updates < first + count && cycle <= deadline) begin
      @(posedge clk);
    end
    if (updates < first + count) begin
      fail($sformatf("%0d of %0d updates at WIN %0d by cycle %0d", updates - first, count, window, deadline));
    end
  endtask

  // The first window counted after a write must be updated within one window of the new length, after the
  // write-back of a window in flight and SETTLE.
  task automatic await_window_after(input longint written, input int window, input int step);
    longint deadline;
    deadline = nth_tap(written + WRITE_SLACK, window_strobes(window)) + UPDATE_LATENCY;
    while (last_update_strobe <= written && cycle <= deadline) begin
      @(posedge clk);
    end
    if (last_update_strobe <= written) begin
      fail($sformatf("no update counted with WIN %0d, MU %0d by cycle %0d after the write in cycle %0d",
                     window, step, deadline, written));
    end
  endtask

  // Writes LMS_CFG `offset` cycles after the last strobe of a window at the old values, and records whether that
  // window was still updated. A window whose last strobe comes before the write must be.
  task automatic write_near_end(input int old_win, input int old_mu, input int new_win, input int new_mu,
                                input int offset, output bit kept);
    longint opens;
    longint last;
    longint written;
    restart(old_win, old_mu, make_set(0, 0, 0), opens);
    last = nth_tap(opens, window_strobes(old_win));
    written = last + offset;
    write_cfg(written, new_win, new_mu);
    await_window_after(written, new_win, new_mu);
    kept = updated_strobes.exists(last);
    if (offset > 0 && !kept) begin
      fail($sformatf("the window ending with the strobe of cycle %0d is lost by the write in cycle %0d", last, written));
    end
  endtask

  // Writes LMS_CFG after the given number of strobes of a window at the old values.
  task automatic write_in_window(input int old_win, input int old_mu, input int new_win, input int new_mu,
                                 input int strobes);
    longint opens;
    longint written;
    restart(old_win, old_mu, make_set(0, 0, 0), opens);
    written = nth_tap(opens, strobes) + 1;
    write_cfg(written, new_win, new_mu);
    await_window_after(written, new_win, new_mu);
  endtask

  // Sweeps the write across the end of a window for one pair of settings.
  task automatic sweep(input int old_win, input int old_mu, input int new_win, input int new_mu);
    bit    kept;
    string outcome;
    outcome = "";
    for (int offset = -4; offset <= 3; offset++) begin
      write_near_end(old_win, old_mu, new_win, new_mu, offset, kept);
      outcome = {outcome, $sformatf(" %0d:%s", offset, kept ? "updated" : "not updated")};
    end
    $display("lms-window: %s, window by the write's offset from its last strobe:%s", case_name, outcome);
  endtask

  // SEQUENCE
  initial begin
    longint opens;

    // plain windows at the reset values, then at the smallest step with both coefficients driven into saturation
    start_case("plain windows");
    open_cycle = START + OPEN_AFTER_GO;
    await_updates(3, 4);
    restart(0, 0, make_set(-(ONE * 2) + 9000, ONE * 2 - 5000, 0), opens);
    await_updates(3, 0);
    if (coefficient(orth_set, 2) != -(ONE * 2) || coefficient(orth_set, 3) != ONE * 2 - 1) begin
      fail($sformatf("a2 %0d and a3 %0d after three steps towards the rails", coefficient(orth_set, 2),
                     coefficient(orth_set, 3)));
    end
    restart(7, 3, make_set(0, 0, 0), opens);
    await_updates(2, 7);

    // a shorter window written once the open window is past the new length
    start_case("case 1, WIN 4 to 2 past the new length");
    write_in_window(4, 2, 2, 2, 100);

    // the write placed from four cycles before a window's last strobe to the first cycle of its write-back
    start_case("case 2, WIN 1 to 3 at the window end");
    sweep(1, 2, 3, 2);
    start_case("case 2, WIN 9 to 0 at the window end");
    sweep(9, 2, 0, 2);
    start_case("case 2, MU 2 to 5 at the window end");
    sweep(4, 2, 4, 5);

    // controls
    start_case("control, WIN 4 to 2 before the new length");
    write_in_window(4, 2, 2, 2, 30);
    start_case("control, same WIN and MU");
    write_in_window(4, 2, 4, 2, 100);
    start_case("control, write while settling");
    restart(4, 2, make_set(0, 0, 0), opens);
    write_cfg(opens - 8, 2, 2);
    await_window_after(opens - 8, 2, 2);

    if (failures != 0) begin
      $display("lms-window: FAIL, %0d failures in %0d of %0d cases", failures, failed_cases, cases);
      $fatal(1);
    end
    $display("lms-window: PASS, %0d cases, %0d updates in %0d core cycles", cases, updates, cycle);
    $finish;
  end

endmodule

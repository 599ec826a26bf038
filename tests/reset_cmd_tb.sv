`timescale 1ns/1ps
// Core reset against the command register, seen at the ports of ale_top.
//
// Two parts, each ending in the register values that the interface note
// gives after a core reset and in a trigger that must find the capture idle:
//
// * start: both resets at their minimum length of 45 ns from the start
//   state that the simulator gives (all unknown in four states, drawn at
//   random in two states);
// * sweep (+sweep=1): a core reset of 45 ns that falls in each core cycle
//   of a CMD write, from the first after the pclk edge that ends the write's
//   setup phase to well after the one in which the command acts, for each
//   command bit alone and for all five together, at both phases of that
//   edge against the core clock. Whether the write completes, is refused or
//   acts before the reset, the reset must leave nothing of it.
//
// Before the sweep, each command is written once without a reset, so that
// the test is seen to reach the state that a stale command would leave.
module reset_cmd_tb;

  localparam real RESET_NS = 45.0;          // both resets, interface minimum
  localparam int  SWEEP_CYCLES = 24;        // the command acts in core cycle 11 or 12 (12 or 13 at 950 MHz)
  localparam int  MAX_WAITS = 64;

  localparam logic [11:0] R_APB_STATUS = 12'h004;
  localparam logic [11:0] R_CTRL = 12'h010;
  localparam logic [11:0] R_CMD = 12'h018;
  localparam logic [11:0] R_STATUS = 12'h01C;
  localparam logic [11:0] R_IRQ_STATUS = 12'h020;
  localparam logic [11:0] R_FG_VALID_LO = 12'h0B0;
  localparam logic [11:0] R_FG_VALID_HI = 12'h0B4;
  localparam logic [11:0] R_BG_VALID_LO = 12'h0B8;
  localparam logic [11:0] R_BG_VALID_HI = 12'h0BC;
  localparam logic [11:0] R_CAP_COUNT = 12'h0C8;

  localparam logic [31:0] CMD_LOAD = 32'h01;
  localparam logic [31:0] CMD_SWAP = 32'h02;
  localparam logic [31:0] CMD_CAP_ARM = 32'h04;
  localparam logic [31:0] CMD_CAP_TRIG = 32'h08;
  localparam logic [31:0] CMD_CAP_ABORT = 32'h10;

  localparam logic [31:0] ST_CAP_ARMED = 32'h040;
  localparam logic [31:0] ST_CAP_RUNNING = 32'h080;
  localparam logic [31:0] ST_CAP_DONE = 32'h100;
  localparam logic [31:0] ST_ACTIVE_CURRENT = 32'h800;
  localparam logic [31:0] IRQ_SWAP_REFUSED = 32'h04;
  localparam logic [31:0] IRQ_BIN_EMPTY = 32'h08;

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
  real pclk_phase_ns = 1.3;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("pclk_phase_ns=%f", pclk_phase_ns));
    #(pclk_phase_ns);
    forever #5.0 pclk = ~pclk;
  end

  longint edge_count = 0;
  always @(posedge clk) edge_count <= edge_count + 1;

  // SAMPLES
  // Valid in three cycles of four; smp_trig only where a step drives it.
  bit trig_on = 1'b0;
  always @(posedge clk) begin
    smp_valid <= $urandom_range(3) != 0;
    smp_data <= {$urandom, $urandom};
    smp_trig <= trig_on;
  end

  // RESULT
  int    failures = 0;
  string step_name = "start";

  task automatic fail(input string what);
    failures++;
    if (failures <= 20)
      $display("reset-cmd: FAIL, %s: %s", step_name, what);
  endtask

  // APB MASTER
  // setup_end is the time of the pclk edge that ends the setup phase of the transfer in flight.
  real  setup_end = 0.0;
  event setup_ended;

  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output bit err);
    int waits;
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    setup_end = $realtime;
    -> setup_ended;
    #0.1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown in a transfer to %h", addr));
      if (++waits > MAX_WAITS) begin
        fail($sformatf("transfer to %h not complete after %0d wait states", addr, waits));
        break;
      end
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    if ($isunknown(err))
      fail($sformatf("apb_pslverr unknown at the end of a transfer to %h", addr));
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic wr(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] data;
    bit err;
    apb(1'b1, addr, value, data, err);
    if (err)
      fail($sformatf("write of %h to %h refused", value, addr));
  endtask

  // A core register read that the APB side refuses while it still sees the core in reset is tried again.
  task automatic rd(input logic [11:0] addr, output logic [31:0] data);
    bit err;
    for (int tries = 0; tries < 4; tries++) begin
      apb(1'b0, addr, '0, data, err);
      if (!err)
        return;
    end
    fail($sformatf("read of %h refused four times after the core came up", addr));
  endtask

  task automatic rd_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    rd(addr, data);
    if (data !== expected)
      fail($sformatf("%s reads %h, not %h", what, data, expected));
  endtask

  // The APB side's copy of the core reset (APB_STATUS bit 0) falls once the core is out of reset.
  task automatic wait_core_up();
    logic [31:0] data;
    bit err;
    for (int poll = 0; poll < 40; poll++) begin
      apb(1'b0, R_APB_STATUS, '0, data, err);
      if (!err && data === 32'h0)
        return;
    end
    fail("APB_STATUS still shows the core in reset");
  endtask

  // RESETS
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
  endtask

  // VALUES AFTER A CORE RESET
  // The registers that a stale command would change, then a trigger: a capture that
  // a command left armed would start on it and count words.
  task automatic check_after_reset();
    rd_expect(R_STATUS, ST_ACTIVE_CURRENT, "STATUS after the reset");
    rd_expect(R_IRQ_STATUS, 32'h0, "IRQ_STATUS after the reset");
    rd_expect(R_CAP_COUNT, 32'h0, "CAP_COUNT after the reset");
    rd_expect(R_CTRL, 32'h0, "CTRL after the reset");
    rd_expect(R_FG_VALID_LO, 32'h0, "FG_VALID_LO after the reset");
    rd_expect(R_FG_VALID_HI, 32'h0, "FG_VALID_HI after the reset");
    rd_expect(R_BG_VALID_LO, 32'h0, "BG_VALID_LO after the reset");
    rd_expect(R_BG_VALID_HI, 32'h0, "BG_VALID_HI after the reset");
    trig_on = 1'b1;
    repeat (24) @(posedge clk);
    trig_on = 1'b0;
    repeat (40) @(posedge clk);
    rd_expect(R_STATUS, ST_ACTIVE_CURRENT, "STATUS after a trigger that follows the reset");
    rd_expect(R_CAP_COUNT, 32'h0, "CAP_COUNT after a trigger that follows the reset");
  endtask

  // COMMANDS WITHOUT A RESET
  // What each command leaves when no reset follows it, read the same way, so that the
  // checks above are seen to tell a command's effect from the reset values.
  task automatic check_command_effects();
    logic [31:0] data;
    step_name = "commands without a reset";
    wr(R_CMD, CMD_CAP_ARM);
    rd(R_STATUS, data);
    if ((data & ST_CAP_ARMED) == 0)
      fail($sformatf("STATUS %h after CMD.CAP_ARM shows no armed capture", data));
    wr(R_CMD, CMD_CAP_ABORT);
    wr(R_CMD, CMD_SWAP);
    rd(R_IRQ_STATUS, data);
    if ((data & IRQ_SWAP_REFUSED) == 0)
      fail($sformatf("IRQ_STATUS %h after a CMD.SWAP without a complete shadow shows no SWAP_REFUSED", data));
    wr(R_CMD, CMD_LOAD);
    rd(R_IRQ_STATUS, data);
    if ((data & IRQ_BIN_EMPTY) == 0)
      fail($sformatf("IRQ_STATUS %h after a CMD.LOAD of an empty bin shows no BIN_EMPTY", data));
    wr(R_IRQ_STATUS, 32'h1F);
    wr(R_CMD, CMD_CAP_ARM | CMD_CAP_TRIG);
    repeat (40) @(posedge clk);
    rd(R_CAP_COUNT, data);
    if (data == 0)
      fail("CAP_COUNT reads 0 after CMD.CAP_ARM with CAP_TRIG");
    wr(R_CMD, CMD_CAP_ABORT);
    core_reset_pulse();
    wait_core_up();
    check_after_reset();
  endtask

  // SWEEP
  // Core cycles are counted as in the interface note: cycle 1 begins at the first rising clk
  // edge after the pclk edge that ends the write's setup phase. The reset falls 0.4 of a core
  // period into cycle n, for n = 1 to SWEEP_CYCLES.
  // The phase at which that edge meets the core clock decides in which of two core cycles
  // the command acts. Each reset cycle is run twice: with the edge in the first half of a
  // core period (0.05 to 0.45 of it after a rising clk edge) and in the second (0.55 to 0.95).
  int refused_writes = 0;
  int completed_writes = 0;
  int phase_pairs = 0;

  // Phases are taken from the clock's last two rising edges as simulated, since its
  // half period is rounded to the time precision.
  real last_rise = 0.0;
  real rise_period = 0.0;
  always @(posedge clk) begin
    rise_period = $realtime - last_rise;
    last_rise = $realtime;
  end

  function automatic real clk_phase_at(input real t);
    real cycles;
    cycles = (t - last_rise) / rise_period;
    return cycles - $floor(cycles);
  endfunction

  function automatic bit in_half(input real phase, input int half);
    return phase >= 0.05 + 0.5 * half && phase <= 0.45 + 0.5 * half;
  endfunction

  // Returns at a rising pclk edge from which apb() puts its setup phase's end in the given
  // half, after eight idle pclk periods that let the last transfer's handshake settle.
  task automatic wait_clk_half(input int half);
    repeat (8) @(posedge pclk);
    for (int tries = 0; tries < 200; tries++) begin
      @(posedge pclk);
      if (in_half(clk_phase_at($realtime + 20.0), half))
        return;
    end
    fail($sformatf("no pclk edge found in half %0d of a core period", half));
  endtask

  task automatic reset_in_cycle(input logic [31:0] command, input int n, input int half, output real phase);
    logic [31:0] data;
    bit err;
    step_name = $sformatf("CMD %h, reset falling in core cycle %0d at phase %0d", command, n, half);
    wait_clk_half(half);
    #0.05;
    fork
      begin
        apb(1'b1, R_CMD, command, data, err);
        if (err)
          refused_writes++;
        else
          completed_writes++;
      end
      begin
        @(setup_ended);
        phase = clk_phase_at($realtime);
        repeat (n) @(posedge clk);
        #(0.4 * period_ns);
        core_reset_pulse();
      end
    join
    wait_core_up();
    check_after_reset();
  endtask

  task automatic sweep();
    logic [31:0] commands [6] = '{CMD_LOAD, CMD_SWAP, CMD_CAP_ARM, CMD_CAP_TRIG, CMD_CAP_ABORT, 32'h1F};
    foreach (commands[c]) begin
      for (int n = 1; n <= SWEEP_CYCLES; n++) begin
        real phase [2];
        for (int half = 0; half < 2; half++) begin
          reset_in_cycle(commands[c], n, half, phase[half]);
        end
        if (in_half(phase[0], 0) && in_half(phase[1], 1))
          phase_pairs++;
        else
          fail($sformatf("the two runs met the core clock at phases %0.3f and %0.3f", phase[0], phase[1]));
      end
    end
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    $display("reset-cmd: FAIL, watchdog at %0t", $realtime);
    $finish;
  end

  // SEQUENCE
  initial begin
    bit do_sweep;
    do_sweep = $test$plusargs("sweep=1");
    // both resets from the start state, at their minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_core_up();
    check_after_reset();
    if (do_sweep) begin
      check_command_effects();
      sweep();
      $display("reset-cmd: sweep of %0d resets, %0d cycles at both phases, %0d CMD writes completed, %0d refused",
               12 * SWEEP_CYCLES, phase_pairs, completed_writes, refused_writes);
      if (completed_writes == 0 || refused_writes == 0)
        fail("the sweep did not reach both a completed and a refused write");
      if (phase_pairs != 6 * SWEEP_CYCLES)
        fail("the sweep did not run each reset cycle at both phases");
    end
    if (failures == 0)
      $display("reset-cmd: PASS%s", do_sweep ? ", start and sweep" : ", start");
    else
      $display("reset-cmd: FAIL, %0d failures", failures);
    $finish;
  end

endmodule

// Dump of the block's nets over the workload's peak window for the power estimate, which ends the run.
module power_window;

  real from_ns;
  real until_ns;
  string file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) file = "power.vcd";
    if (!$value$plusargs("power_from_ns=%f", from_ns)) from_ns = 0.0;
    if (!$value$plusargs("power_until_ns=%f", until_ns)) $fatal(1, "power_window: +power_until_ns is missing");
    #(from_ns * 1ns);
    $dumpfile(file);
    $dumpvars(1, ale_tb.dut);
    #((until_ns - from_ns) * 1ns);
    $dumpoff;
    $dumpflush;
    $finish;
  end

endmodule

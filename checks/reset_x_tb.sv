`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_HALF = 0.588235;
  localparam real PCLK_HALF = 5.0;
  localparam real RESET_MIN = 45.0;     // both resets, interface minimum

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_trig = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        cor_valid;
  logic [63:0] cor_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [7:0]  scan_out;

  int unsigned unknown_samples = 0;
  int unsigned checked_samples = 0;
  int unsigned transfers = 0;
  logic        checking = 1'b0;

  ale_top dut (.*);

  // CLOCKS
  always #CLK_HALF clk = ~clk;

  // The offset keeps the two clocks from sharing an edge.
  initial begin
    #0.31;
    forever #PCLK_HALF pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  task automatic sample_outputs(input string domain);
    logic [11:0] control;
    control = {cor_valid, apb_pready, apb_pslverr, apb_irq, scan_out};
    checked_samples++;
    if ($isunknown(control)) begin
      unknown_samples++;
      if (unknown_samples <= 8) begin
        $display("reset-x: unknown at %0.3f ns (%s): cor_valid=%b apb_pready=%b apb_pslverr=%b apb_irq=%b scan_out=%b",
                 $realtime, domain, cor_valid, apb_pready, apb_pslverr, apb_irq, scan_out);
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      sample_outputs("clk");
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      sample_outputs("pclk");
    end
  end

  // SAMPLE STREAM
  always @(posedge clk) begin
    smp_valid <= $urandom_range(3) != 0;
    smp_data <= {$urandom, $urandom};
  end

  // APB
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    int unsigned waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    transfers++;
  endtask

  task automatic apb_traffic();
    apb_transfer(1'b0, 12'h000, '0);
    apb_transfer(1'b0, 12'h004, '0);
    apb_transfer(1'b1, 12'h024, 32'h0000_001F);
    apb_transfer(1'b0, 12'h01C, '0);
    apb_transfer(1'b0, 12'h020, '0);
    apb_transfer(1'b1, 12'h018, 32'h0000_0004);
    apb_transfer(1'b1, 12'h0A0, '0);
    apb_transfer(1'b0, 12'h0A4, '0);
    apb_transfer(1'b1, 12'h018, 32'h0000_0001);
    apb_transfer(1'b1, 12'h0C0, '0);
    apb_transfer(1'b0, 12'h0C4, '0);
    apb_transfer(1'b0, 12'h010, '0);
  endtask

  // SEQUENCE
  initial begin
    // Both resets together from power-up
    #RESET_MIN;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    apb_traffic();
    repeat (20) @(posedge clk);

    // Core reset alone in mid-traffic
    fork
      apb_traffic();
      begin
        #17.0;
        rst_n = 1'b0;
        #RESET_MIN;
        rst_n = 1'b1;
      end
    join
    apb_traffic();

    // APB reset alone in mid-traffic
    fork
      apb_traffic();
      begin
        #23.0;
        presetn = 1'b0;
        #RESET_MIN;
        presetn = 1'b1;
      end
    join
    apb_traffic();
    repeat (40) @(posedge clk);

    if (unknown_samples != 0 || checked_samples == 0) begin
      $display("reset-x: FAIL, %0d of %0d samples with an unknown control output", unknown_samples, checked_samples);
      $fatal(1);
    end
    $display("reset-x: PASS, 0 of %0d samples with an unknown control output, %0d transfers", checked_samples, transfers);
    $finish;
  end

  initial begin
    #20000;
    $display("reset-x: FAIL, watchdog at %0.3f ns", $realtime);
    $fatal(1);
  end

endmodule

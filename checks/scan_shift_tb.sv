`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 1024;
  localparam int COMPARED = 256;         // bits checked at each scan_out
  localparam real HALF_PERIOD = 5.0;     // both clocks at 100 MHz, one waveform

  logic        clk = 1'b1;
  logic        pclk = 1'b1;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        smp_valid = 1'b0;
  logic [47:0] smp_data = '0;
  logic        smp_trig = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 'x;
  logic        cor_valid;
  logic [63:0] cor_data;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [7:0]  scan_out;

  ale_top dut (.*);

  int          length [CHAINS];
  logic        invert [CHAINS];
  logic [31:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];
  int          errors [CHAINS];
  int          early [CHAINS];
  int          compared [CHAINS];

  // CLOCKS
  always #HALF_PERIOD begin
    clk = ~clk;
    pclk = ~pclk;
  end

  // CHAIN TABLE
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("scan-shift: FAIL, chain %0d has no +length or +invert", chain);
        $fatal(1);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("scan-shift: FAIL, chain %0d length %0d out of range", chain, length[chain]);
        $fatal(1);
      end
      lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
      errors[chain] = 0;
      early[chain] = 0;
      compared[chain] = 0;
    end
  end

  // PATTERN IN
  // A new bit goes in at each falling edge and is captured by the next rising edge.
  always @(negedge clk) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      scan_in[chain] <= lfsr[chain][0];
      sent[chain].push_back(lfsr[chain][0]);
    end
  end

  // PATTERN OUT
  // After rising edge n, scan_out shows the bit that went in before edge n - length + 1.
  int edges = 0;

  always @(negedge clk) begin
    if (edges > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < length[chain]) begin
          if (!$isunknown(scan_out[chain])) begin
            early[chain]++;
          end
        end else if (compared[chain] < COMPARED) begin
          logic expected;
          expected = sent[chain][edges - length[chain]] ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 2) begin
              $display("scan-shift: chain %0d after edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain],
                       expected);
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (sent[0].size() != 0) begin
      edges <= edges + 1;
    end
  end

  // VERDICT
  initial begin
    int longest;
    int shortest;
    int failed;
    #1;
    longest = 0;
    shortest = MAX_LENGTH;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
    repeat (longest + COMPARED + 2) @(posedge clk);
    @(negedge clk);

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // The initial state is unknown, so a known bit before the first one shifted in means a short chain.
      if (errors[chain] != 0 || early[chain] != 0 || compared[chain] != COMPARED) begin
        $display("scan-shift: chain %0d of %0d flops: %0d of %0d bits wrong, %0d known too early", chain, length[chain],
                 errors[chain], compared[chain], early[chain]);
        failed++;
      end
    end
    if (failed != 0) begin
      $display("scan-shift: FAIL, %0d of %0d chains, lengths %0d to %0d", failed, CHAINS, shortest, longest);
      $fatal(1);
    end
    $display("scan-shift: PASS, %0d chains of %0d to %0d flops, %0d bits each after exactly the chain length", CHAINS,
             shortest, longest, COMPARED);
    $finish;
  end

endmodule

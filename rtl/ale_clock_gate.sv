// Integrated clock gate with the domain reset forced into the enable.
module ale_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst_n,
  input  logic test_mode,
  output logic gclk
);

  // Registers behind the gate reset synchronously, so the gate opens while reset is held.
  logic enable;

  assign enable = en | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_mode),
    .GCLK(gclk)
  );

endmodule

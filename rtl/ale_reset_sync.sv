// Two-flop reset synchronizer; assertion and release both land on a clock edge.
module ale_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1_n <= rst_in_n;
    stage2_n <= stage1_n;
  end

  assign rst_n = stage2_n;

endmodule

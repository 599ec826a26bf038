// Two-flop synchronizer for one level signal.
module ale_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages carry no reset: the source is reset, and the stages follow it within two edges.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

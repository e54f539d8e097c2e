// Two-flop synchronizer for one level signal.
module tse_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  // No reset, so that the output follows the input during a reset and a
  // stale level is never mistaken for a fresh one when the reset ends.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule

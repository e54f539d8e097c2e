// Behavioural model of the ICGx1_ASAP7_75t_L integrated clock gate.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  // The latch is open while CLK is low, so the enable is held through the
  // high phase.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

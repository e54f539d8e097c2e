// Reset synchronizer with a direct and a synchronous output.
module tse_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_direct_n,
  output logic rst_sync_n
);

  logic [1:0] async_stage;
  logic [1:0] delay_stage;

  // ASYNCHRONOUS ASSERT, SYNCHRONOUS RELEASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      async_stage <= 2'b00;
    end else begin
      async_stage <= {async_stage[0], 1'b1};
    end
  end

  // PLAIN DELAY INTO THE SYNCHRONOUS RESET
  always_ff @(posedge clk) begin
    delay_stage <= {delay_stage[0], async_stage[1]};
  end

  // TEST BYPASS
  assign rst_direct_n = test_mode ? rst_n : async_stage[1];
  assign rst_sync_n   = test_mode ? rst_n : delay_stage[1];

endmodule

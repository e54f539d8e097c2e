// East output register of the pass-through.
module tse_stream_out (
  input  logic        clk,
  input  logic        mid_valid,
  input  logic        mid_last,
  input  logic [31:0] mid_data,
  output logic        east_valid,
  output logic        east_last,
  output logic [31:0] east_data
);

  // The pass-through has no reset, so that a copy held in reset still
  // forwards the stream to its neighbours.
  always_ff @(posedge clk) begin
    east_valid <= mid_valid;
    east_last  <= mid_last;
    east_data  <= mid_data;
  end

endmodule

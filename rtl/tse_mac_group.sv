// Eight MAC lanes with their group register and shadow register.
module tse_mac_group #(
  parameter int GROUP = 0                 // lanes 8*GROUP to 8*GROUP+7
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // STEP INPUT
  input  logic         step_valid,
  input  logic         step_clear,
  input  logic         step_phase,
  input  logic         step_last,
  input  logic [7:0]   step_act,
  input  logic [63:0]  step_weight,

  // FINISHED ACCUMULATORS
  output logic         shadow_valid,
  output logic [191:0] shadow
);

  logic         pipe_clk;
  logic         pipe_enable;
  logic         shadow_clk;
  logic         shadow_enable;

  logic         group_valid;
  logic         group_clear;
  logic         group_phase;
  logic         group_last;
  logic [7:0]   group_act;
  logic [63:0]  group_weight;

  logic         lane_valid;
  logic         lane_clear;
  logic         lane_phase;
  logic         lane_last;

  logic         product_valid;
  logic         product_clear;
  logic         product_phase;
  logic         product_last;

  logic         acc_last;
  logic [191:0] acc;

  // CLOCK GATES
  assign pipe_enable = step_valid | group_valid | lane_valid | product_valid | acc_last | shadow_valid | ~rst_n;
  assign shadow_enable = acc_last | ~rst_n;

  tse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  tse_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (scan_en),
    .gclk        (shadow_clk)
  );

  // GROUP REGISTER
  // Weight and activation are forced to zero outside a step, so the product
  // is zero and every accumulator holds without an enable.
  always_ff @(posedge pipe_clk) begin
    group_act <= step_act & {8{step_valid}};
    group_weight <= step_weight & {64{step_valid}};
  end

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_clear <= 1'b0;
      group_phase <= 1'b0;
      group_last <= 1'b0;
    end else begin
      group_valid <= step_valid;
      group_clear <= step_valid & step_clear;
      group_phase <= step_valid & step_phase;
      group_last <= step_valid & step_last;
    end
  end

  // STEP FLAGS ALONG THE LANES
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_clear <= 1'b0;
      lane_phase <= 1'b0;
      lane_last <= 1'b0;
      product_valid <= 1'b0;
      product_clear <= 1'b0;
      product_phase <= 1'b0;
      product_last <= 1'b0;
      acc_last <= 1'b0;
      shadow_valid <= 1'b0;
    end else begin
      lane_valid <= group_valid;
      lane_clear <= group_clear;
      lane_phase <= group_phase;
      lane_last <= group_last;
      product_valid <= lane_valid;
      product_clear <= lane_clear;
      product_phase <= lane_phase;
      product_last <= lane_last;
      acc_last <= product_last;
      shadow_valid <= acc_last;
    end
  end

  // LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    tse_mac_lane #(
      .ODD (lane % 2 == 1)
    ) u_lane (
      .clk         (pipe_clk),
      .weight_own  (group_weight[8*lane +: 8]),
      .weight_pair (group_weight[8*(lane^1) +: 8]),
      .act         (group_act),
      .swap        (group_phase),
      .add_clear   (product_clear),
      .add_phase   (product_phase),
      .acc         (acc[24*lane +: 24])
    );
  end

  // SHADOW
  // The shadow takes the accumulators one cycle after the last step's sum,
  // so shadow_valid follows the input cycle of step_last by five cycles.
  always_ff @(posedge shadow_clk) begin
    shadow <= acc;
  end

endmodule

// Four-lane GRU gate unit with piecewise-linear sigmoid and tanh.
module tse_gate_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // GATE INPUTS
  input  logic        in_valid,
  input  logic        in_sig_only,
  input  logic [15:0] in_tag,
  input  logic [31:0] in_z,
  input  logic [31:0] in_r,
  input  logic [31:0] in_nx,
  input  logic [31:0] in_nh,
  input  logic [31:0] in_h,

  // RESULT
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [15:0] out_tag
);

  logic        pipe_clk;
  logic        pipe_enable;

  logic [4:0]  stage_valid;               // stages 1 to 5
  logic [4:0]  stage_sig_only;
  logic [15:0] stage_tag [5];

  // CLOCK GATE
  assign pipe_enable = in_valid | (|stage_valid) | out_valid | ~rst_n;

  tse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // CONTROL PIPELINE
  // Six stages, so out_valid follows in_valid by six cycles.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[3:0], in_valid};
      out_valid <= stage_valid[4];
    end
  end

  always_ff @(posedge pipe_clk) begin
    stage_sig_only <= {stage_sig_only[3:0], in_sig_only};
    stage_tag[0] <= in_tag;
    for (int stage = 1; stage < 5; stage++) begin
      stage_tag[stage] <= stage_tag[stage-1];
    end
    out_tag <= stage_tag[4];
  end

  // LANES
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0]  gate_z;
    logic [7:0]  gate_r;
    logic [7:0]  gate_nx;
    logic [7:0]  gate_nh;
    logic [7:0]  gate_h;

    logic [7:0]  reset_z;
    logic [7:0]  reset_nx;
    logic [7:0]  reset_h;
    logic [15:0] reset_product;

    logic [7:0]  reset_quotient;
    logic        reset_round_up;
    logic [9:0]  candidate_sum;
    logic [7:0]  candidate_z;
    logic [7:0]  candidate_h;
    logic [7:0]  candidate_in;

    logic [7:0]  candidate;
    logic [8:0]  candidate_difference;
    logic [7:0]  difference_z;
    logic [7:0]  difference_candidate;
    logic [8:0]  difference;

    logic [7:0]  update_hold;             // n, or z for a sigmoid-only item
    logic [16:0] update_product;

    logic [8:0]  update_quotient;
    logic        update_round_up;
    logic [9:0]  state_sum;

    // STAGE 1, SIGMOIDS
    always_ff @(posedge pipe_clk) begin
      gate_z <= sigmoid(in_z[8*lane +: 8]);
      gate_r <= sigmoid(in_r[8*lane +: 8]);
      gate_nx <= in_nx[8*lane +: 8];
      gate_nh <= in_nh[8*lane +: 8];
      gate_h <= in_h[8*lane +: 8];
    end

    // STAGE 2, RESET GATE PRODUCT
    always_ff @(posedge pipe_clk) begin
      reset_z <= gate_z;
      reset_nx <= gate_nx;
      reset_h <= gate_h;
      reset_product <= 16'($signed({1'b0, gate_r}) * $signed(gate_nh));
    end

    // STAGE 3, CANDIDATE INPUT
    assign reset_quotient = reset_product[15:8];
    assign reset_round_up = reset_product[7] & (reset_quotient[0] | (|reset_product[6:0]));
    assign candidate_sum = {{2{reset_nx[7]}}, reset_nx} + {{2{reset_quotient[7]}}, reset_quotient} + {9'd0, reset_round_up};

    always_ff @(posedge pipe_clk) begin
      candidate_z <= reset_z;
      candidate_h <= reset_h;
      candidate_in <= saturate8(candidate_sum);
    end

    // STAGE 4, CANDIDATE AND STATE DIFFERENCE
    assign candidate = hyperbolic(candidate_in);
    assign candidate_difference = {candidate_h[7], candidate_h} - {candidate[7], candidate};

    always_ff @(posedge pipe_clk) begin
      difference_z <= candidate_z;
      difference_candidate <= candidate;
      difference <= candidate_difference;
    end

    // STAGE 5, UPDATE GATE PRODUCT
    always_ff @(posedge pipe_clk) begin
      update_hold <= stage_sig_only[3] ? difference_z : difference_candidate;
      update_product <= 17'($signed({1'b0, difference_z}) * $signed(difference));
    end

    // STAGE 6, NEW STATE
    // The rounding parity is taken from n + (z*(h-n) >> 8), the quotient of
    // the whole sum z*h + (256-z)*n.
    assign update_quotient = update_product[16:8];
    assign state_sum = {{2{update_hold[7]}}, update_hold} + {update_quotient[8], update_quotient};
    assign update_round_up = update_product[7] & (state_sum[0] | (|update_product[6:0]));

    always_ff @(posedge pipe_clk) begin
      if (stage_sig_only[4]) begin
        out_data[8*lane +: 8] <= update_hold;
      end else begin
        out_data[8*lane +: 8] <= saturate8(state_sum + {9'd0, update_round_up});
      end
    end
  end

  // sig(x), unsigned, 256 would be one
  function automatic logic [7:0] sigmoid(input logic [7:0] x);
    logic [7:0] magnitude;
    logic [7:0] slope;
    magnitude = x[7] ? 8'd0 - x : x;
    if (magnitude < 8'd32) begin
      slope = {magnitude[6:0], 1'b0};
    end else if (magnitude < 8'd96) begin
      slope = magnitude + 8'd32;
    end else begin
      slope = 8'd128;
    end
    if (x[7]) begin
      return 8'd128 - slope;
    end else if (slope[7]) begin
      return 8'd255;
    end else begin
      return 8'd128 + slope;
    end
  endfunction

  // tanh(x), signed, 128 would be one
  function automatic logic [7:0] hyperbolic(input logic [7:0] x);
    logic [7:0] magnitude;
    logic [7:0] level;
    magnitude = x[7] ? 8'd0 - x : x;
    if (magnitude < 8'd16) begin
      level = {magnitude[5:0], 2'b00};
    end else if (magnitude < 8'd48) begin
      level = {magnitude[6:0], 1'b0} + 8'd32;
    end else begin
      level = 8'd127;
    end
    return x[7] ? 8'd0 - level : level;
  endfunction

  function automatic logic [7:0] saturate8(input logic [9:0] x);
    if (x[9:7] == 3'b000 || x[9:7] == 3'b111) begin
      return x[7:0];
    end else if (x[9]) begin
      return 8'h80;
    end else begin
      return 8'h7f;
    end
  endfunction

endmodule

// Conditioning array that requantizes eight accumulators a cycle.
module tse_cond_array (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ACCUMULATOR INPUT
  input  logic         in_valid,
  input  logic [1:0]   in_mode,           // 0 neutral, 1 conditioned, 2 coefficient
  input  logic [3:0]   in_shift,          // R
  input  logic [1:0]   in_group,
  input  logic [191:0] in_acc,
  input  logic [15:0]  in_tag,

  // COEFFICIENT WRITE
  input  logic         coef_we,
  input  logic [4:0]   coef_index,        // 0-15 S, 16-31 T
  input  logic [15:0]  coef_data,

  // RESULT
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [15:0]  out_tag
);

  localparam logic [1:0] MODE_CONDITIONED = 2'd1;

  logic        pipe_clk;
  logic        pipe_enable;

  logic [15:0] coef_s [16];
  logic [15:0] coef_t [16];

  logic        in_cond;

  logic        pair_valid;
  logic        pair_cond;
  logic        pair_wide;
  logic [3:0]  pair_shift;
  logic [1:0]  pair_group;
  logic [15:0] pair_tag;

  logic        product_valid;
  logic        product_cond;
  logic        product_wide;
  logic [3:0]  product_shift;
  logic [1:0]  product_group;
  logic [15:0] product_tag;

  logic        round_valid;
  logic        round_wide;
  logic [15:0] round_tag;

  // CLOCK GATES
  assign pipe_enable = in_valid | pair_valid | product_valid | round_valid | out_valid | ~rst_n;

  tse_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // COEFFICIENT REGISTERS
  for (genvar index = 0; index < 32; index++) begin : g_coef
    logic        coef_clk;
    logic        coef_enable;
    logic [15:0] coef_value;

    assign coef_enable = (coef_we & (coef_index == index)) | ~rst_n;

    tse_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (coef_enable),
      .test_enable (scan_en),
      .gclk        (coef_clk)
    );

    always_ff @(posedge coef_clk) begin
      coef_value <= coef_data;
    end

    if (index < 16) begin : g_s
      assign coef_s[index] = coef_value;
    end else begin : g_t
      assign coef_t[index-16] = coef_value;
    end
  end

  // Stage 1 reads S and stage 3 reads T, so a coefficient write must not
  // overtake a conditioned item between the two.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !coef_we || (!(in_valid && in_cond) && !(pair_valid && pair_cond)));

  // CONTROL PIPELINE
  // Four stages, so out_valid follows in_valid by four cycles.
  assign in_cond = in_mode == MODE_CONDITIONED;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      product_valid <= 1'b0;
      round_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
      product_valid <= pair_valid;
      round_valid <= product_valid;
      out_valid <= round_valid;
    end
  end

  always_ff @(posedge pipe_clk) begin
    pair_cond <= in_cond;
    pair_wide <= in_mode[1];
    pair_shift <= in_shift;
    pair_group <= in_group;
    pair_tag <= in_tag;
    product_cond <= pair_cond;
    product_wide <= pair_wide;
    product_shift <= pair_shift;
    product_group <= pair_group;
    product_tag <= pair_tag;
    round_wide <= product_wide;
    round_tag <= product_tag;
    out_tag <= round_tag;
  end

  // LANES
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [23:0] value;
    logic [15:0] multiplier;
    logic [23:0] digits;
    logic [39:0] row [9];
    logic [39:0] tree_sum [6];
    logic [39:0] tree_carry [6];
    logic [39:0] pair_sum;
    logic [39:0] pair_carry;
    logic [39:0] product_q;
    logic [31:0] quotient;
    logic        half;
    logic [21:0] below_half;
    logic        sticky;
    logic        round_up;
    logic [15:0] offset;
    logic [32:0] rounded;
    logic [32:0] rounded_q;
    logic [15:0] result;

    // STAGE 1, BOOTH PARTIAL PRODUCTS TO A CARRY-SAVE PAIR
    assign value = in_acc[24*lane +: 24];
    assign multiplier = in_cond ? coef_s[{in_group, 2'(lane / 2)}] : 16'd256;
    assign digits = booth_encode(multiplier);

    always_comb begin
      row[8] = '0;
      for (int digit = 0; digit < 8; digit++) begin
        logic        negative;
        logic        single;
        logic        double;
        logic [25:0] magnitude;
        logic [25:0] partial;

        {negative, single, double} = digits[3*digit +: 3];
        magnitude = single ? {{2{value[23]}}, value} : (double ? {value[23], value, 1'b0} : 26'd0);
        partial = magnitude ^ {26{negative}};
        row[digit] = {{14{partial[25]}}, partial} << (2 * digit);
        row[8][2*digit] = negative;
      end
    end

    // Wallace tree, nine rows to two
    always_comb begin
      {tree_sum[0], tree_carry[0]} = compress(row[0], row[1], row[2]);
      {tree_sum[1], tree_carry[1]} = compress(row[3], row[4], row[5]);
      {tree_sum[2], tree_carry[2]} = compress(row[6], row[7], row[8]);
      {tree_sum[3], tree_carry[3]} = compress(tree_sum[0], tree_carry[0], tree_sum[1]);
      {tree_sum[4], tree_carry[4]} = compress(tree_carry[1], tree_sum[2], tree_carry[2]);
      {tree_sum[5], tree_carry[5]} = compress(tree_sum[3], tree_carry[3], tree_sum[4]);
    end

    always_ff @(posedge pipe_clk) begin
      {pair_sum, pair_carry} <= compress(tree_sum[5], tree_carry[5], tree_carry[4]);
    end

    // STAGE 2, CARRY-PROPAGATE ADD
    always_ff @(posedge pipe_clk) begin
      product_q <= pair_sum + pair_carry;
    end

    // STAGE 3, ROUNDING WITH SHIFT AND OFFSET
    assign quotient = 32'($signed(product_q[39:8]) >>> product_shift);
    assign half = product_q[6'd7 + 6'(product_shift)];

    always_comb begin
      for (int bit_index = 0; bit_index < 22; bit_index++) begin
        below_half[bit_index] = product_q[bit_index] & (5'(bit_index) < 5'd7 + 5'(product_shift));
      end
    end

    assign sticky = |below_half;
    assign round_up = half & (sticky | quotient[0]);
    assign offset = product_cond ? coef_t[{product_group, 2'(lane / 2)}] : 16'd0;
    assign rounded = {quotient[31], quotient} + {{17{offset[15]}}, offset} + {32'd0, round_up};

    always_ff @(posedge pipe_clk) begin
      rounded_q <= rounded;
    end

    // STAGE 4, SATURATION
    always_comb begin
      if (round_wide) begin
        if (&rounded_q[32:15] | ~|rounded_q[32:15]) begin
          result = rounded_q[15:0];
        end else if (rounded_q[32]) begin
          result = 16'h8000;
        end else begin
          result = 16'h7fff;
        end
      end else begin
        if (&rounded_q[32:7] | ~|rounded_q[32:7]) begin
          result = {{8{rounded_q[7]}}, rounded_q[7:0]};
        end else if (rounded_q[32]) begin
          result = 16'hff80;
        end else begin
          result = 16'h007f;
        end
      end
    end

    always_ff @(posedge pipe_clk) begin
      out_data[16*lane +: 16] <= result;
    end
  end

  // Radix-4 Booth digits, negative, single and double for each bit pair.
  function automatic logic [23:0] booth_encode(input logic [15:0] scale);
    logic [16:0] bits;
    logic [23:0] digits;
    bits = {scale, 1'b0};
    for (int digit = 0; digit < 8; digit++) begin
      digits[3*digit+2] = bits[2*digit+2];
      digits[3*digit+1] = bits[2*digit+1] ^ bits[2*digit];
      digits[3*digit] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
                      | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
    end
    return digits;
  endfunction

  // Full-adder row: sum and carry of three vectors.
  function automatic logic [79:0] compress(
    input logic [39:0] a,
    input logic [39:0] b,
    input logic [39:0] c
  );
    logic [39:0] sum;
    logic [38:0] majority;
    sum = a ^ b ^ c;
    majority = (a[38:0] & b[38:0]) | (a[38:0] & c[38:0]) | (b[38:0] & c[38:0]);
    return {sum, majority, 1'b0};
  endfunction

endmodule

// One multiply-accumulate lane of the MAC array.
module tse_mac_lane #(
  parameter bit ODD = 1'b0                // odd lane of a complex pair
) (
  input  logic        clk,
  input  logic [7:0]  weight_own,         // group register, own byte
  input  logic [7:0]  weight_pair,        // group register, partner byte
  input  logic [7:0]  act,                // group register, activation
  input  logic        swap,               // group register, phase 1
  input  logic        add_clear,          // product stage, first step
  input  logic        add_phase,          // product stage, phase 1
  output logic [23:0] acc
);

  logic signed [7:0]  weight_q;
  logic signed [7:0]  act_q;
  logic signed [15:0] product_q;
  logic               subtract;
  logic [24:0]        base;
  logic [24:0]        operand;
  logic [24:0]        total;
  logic [23:0]        acc_next;

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    weight_q <= swap ? weight_pair : weight_own;
    act_q <= act;
  end

  // MULTIPLY
  always_ff @(posedge clk) begin
    product_q <= weight_q * act_q;
  end

  // ADD OR SUBTRACT
  assign subtract = add_phase & ~ODD;
  assign base = add_clear ? 25'd0 : {acc[23], acc};
  assign operand = {{9{product_q[15]}}, product_q} ^ {25{subtract}};
  assign total = base + operand + {24'd0, subtract};

  // SATURATE TO 24 BITS
  always_comb begin
    if (total[24] == total[23]) begin
      acc_next = total[23:0];
    end else if (total[24]) begin
      acc_next = 24'h800000;
    end else begin
      acc_next = 24'h7fffff;
    end
  end

  always_ff @(posedge clk) begin
    acc <= acc_next;
  end

endmodule

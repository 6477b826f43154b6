// One multiplier of the lane datapath with its rounding, accumulation and scaling.
//
// An issue gives two operands and a right shift. A product that starts a sum gets the rounding
// constant 2^(shift-1) as its addend, and the second product of a pair adds the first one's sum
// instead, so a pair is rounded once. The sum is shifted right arithmetically and saturated to 18 bits
// one cycle after it is registered.
module bce_lane_dp_unit (
  input  logic clk,
  input  logic signed [17:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic negate,
  input  logic accumulate,
  input  logic round,
  input  logic [4:0] shift,
  output logic signed [36:0] product,
  output logic signed [17:0] result
);

  // Control pipeline
  logic accumulate_q1;
  logic round_q1;
  logic [4:0] shift_q1;
  logic [4:0] shift_q2;
  logic [4:0] shift_q3;

  always_ff @(posedge clk) begin
    accumulate_q1 <= accumulate;
    round_q1 <= round;
    shift_q1 <= shift;
    shift_q2 <= shift_q1;
    shift_q3 <= shift_q2;
  end

  // Rounding constant
  logic signed [36:0] addend;

  always_comb begin
    addend = '0;
    if (round_q1)
      addend[6'(shift_q1) - 6'd1] = 1'b1;
  end

  bce_multiplier u_multiplier (
    .clk(clk),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .negate(negate),
    .addend(addend),
    .accumulate(accumulate_q1),
    .product(product)
  );

  // Scale and saturate
  logic signed [36:0] scaled;
  logic overflow;

  assign scaled = product >>> shift_q3;
  assign overflow = scaled[36:17] != {20{scaled[36]}};

  always_ff @(posedge clk)
    if (overflow)
      result <= {scaled[36], {17{~scaled[36]}}};
    else
      result <= scaled[17:0];

endmodule

// Pipelined 18x18 signed multiplier with a fused addend and accumulation.
//
// The operands are registered, radix-4 Booth digits of operand_b select nine partial products of
// operand_a, and a carry-save tree reduces them, the sign correction and the addend to three rows in
// the first stage. The second stage adds those rows, and the previous product when accumulate is set, in
// a Sklansky prefix adder, so product = a*b + addend (+ previous product) three cycles after the
// operands. addend and accumulate are given one cycle after the operands. With negate set every Booth
// digit changes sign, which gives -(a*b) exactly, also for a = b = -2^17.
module bce_multiplier (
  input  logic clk,
  input  logic signed [17:0] operand_a,
  input  logic signed [17:0] operand_b,
  input  logic negate,
  input  logic signed [36:0] addend,
  input  logic accumulate,
  output logic signed [36:0] product
);

  typedef logic [36:0] row_t;

  // Each row is {~sign, digit} so that the tree needs no sign extension; this constant removes the
  // 2^19 that every row carries in its top bit.
  function automatic row_t sign_constant();
    row_t sum;
    sum = '0;
    for (int k = 0; k < 9; k++)
      sum = sum - (row_t'(1) << (19 + 2 * k));
    return sum;
  endfunction

  localparam row_t SIGN_CONSTANT = sign_constant();

  function automatic row_t [1:0] compress(input row_t x, input row_t y, input row_t z);
    row_t [1:0] rows;
    rows[0] = x ^ y ^ z;
    rows[1] = ((x & y) | (x & z) | (y & z)) << 1;
    return rows;
  endfunction

  // Operand registers
  logic [17:0] a_q;
  logic [17:0] b_q;
  logic negate_q;

  always_ff @(posedge clk) begin
    a_q <= operand_a;
    b_q <= operand_b;
    negate_q <= negate;
  end

  // Booth partial products
  row_t partial [0:10];

  always_comb begin
    logic [18:0] b_ext;
    logic [18:0] magnitude;
    logic [18:0] digit;
    logic one;
    logic two;
    logic minus;
    row_t correction;

    b_ext = {b_q, 1'b0};
    correction = SIGN_CONSTANT;
    for (int k = 0; k < 9; k++) begin
      one = b_ext[2 * k + 1] ^ b_ext[2 * k];
      two = (b_ext[2 * k + 2] & ~b_ext[2 * k + 1] & ~b_ext[2 * k])
          | (~b_ext[2 * k + 2] & b_ext[2 * k + 1] & b_ext[2 * k]);
      minus = b_ext[2 * k + 2] ^ negate_q;
      magnitude = one ? {a_q[17], a_q} : (two ? {a_q, 1'b0} : 19'd0);
      digit = minus ? ~magnitude : magnitude;
      partial[k] = row_t'({~digit[18], digit}) << (2 * k);
      correction[2 * k] = minus;
    end
    partial[9] = correction;
    partial[10] = row_t'(addend);
  end

  // Carry-save tree, eleven rows to three
  row_t [1:0] level1 [0:2];
  row_t [1:0] level2 [0:1];
  row_t [1:0] level3 [0:1];
  row_t [1:0] level4;

  always_comb begin
    level1[0] = compress(partial[0], partial[1], partial[2]);
    level1[1] = compress(partial[3], partial[4], partial[5]);
    level1[2] = compress(partial[6], partial[7], partial[8]);
    level2[0] = compress(level1[0][0], level1[0][1], level1[1][0]);
    level2[1] = compress(level1[1][1], level1[2][0], level1[2][1]);
    level3[0] = compress(level2[0][0], level2[0][1], level2[1][0]);
    level3[1] = compress(level2[1][1], partial[9], partial[10]);
    level4 = compress(level3[0][0], level3[0][1], level3[1][0]);
  end

  row_t [2:0] rows_q;
  logic accumulate_q;

  always_ff @(posedge clk) begin
    rows_q <= {level3[1][1], level4[1], level4[0]};
    accumulate_q <= accumulate;
  end

  // Final addition
  row_t [1:0] merged;
  row_t [1:0] total;
  row_t generate_bits;
  row_t propagate_bits;
  row_t group_generate;
  row_t group_propagate;

  always_comb begin
    merged = compress(rows_q[0], rows_q[1], rows_q[2]);
    total = compress(merged[0], merged[1], accumulate_q ? product : '0);

    generate_bits = total[0] & total[1];
    propagate_bits = total[0] ^ total[1];
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int level = 0; level < 6; level++)
      for (int i = 0; i < 37; i++)
        if (((i >> level) & 1) == 1) begin
          group_generate[i] = group_generate[i]
                            | (group_propagate[i] & group_generate[((i >> level) << level) - 1]);
          group_propagate[i] = group_propagate[i] & group_propagate[((i >> level) << level) - 1];
        end
  end

  always_ff @(posedge clk)
    product <= propagate_bits ^ {group_generate[35:0], 1'b0};

endmodule

// Normalisation of the determinant and lookup of its reciprocal seed.
//
// The determinant is raised to at least 2^16, its leading one found at bit e, and the 17 bits from
// there down kept as the mantissa; exponent holds e - 16. The seed table is read one cycle later with
// the eight mantissa bits below the leading one. Both results hold for a beat; each stage runs on a
// gated clock that pulses once a beat.
module bce_lane_dp_reciprocal (
  input  logic normalise_clock,
  input  logic seed_clock,
  input  logic signed [36:0] determinant,
  output logic [16:0] mantissa,
  output logic [4:0] exponent,
  output logic [17:0] seed
);

  // Clamp and leading one
  logic [33:0] clamped;
  logic [4:0] leading;

  always_comb begin
    if (determinant[36] || determinant[35:16] == '0)
      clamped = 34'd1 << 16;
    else
      clamped = determinant[33:0];

    leading = '0;
    for (int k = 1; k < 18; k++)
      if (clamped[16 + k])
        leading = 5'(k);
  end

  always_ff @(posedge normalise_clock) begin
    mantissa <= 17'(clamped >> leading);
    exponent <= leading;
  end

  // Seed
  logic [17:0] table_seed;

  bce_reciprocal_seed u_seed (
    .index(mantissa[15:8]),
    .seed(table_seed)
  );

  always_ff @(posedge seed_clock)
    seed <= table_seed;

endmodule

// Scoring of the four base hypotheses, call of the nearest and its gap to the second.
//
// Scores are taken relative to the dark hypothesis G, whose score is zero, and registered. One cycle
// later the six pairwise orderings are formed, with ties going to the lower base code, so that they
// give a strict ranking; the call (rank 0) and the runner-up (rank 1) are decoded from it and
// registered. The gap between their scores is left combinational for the following cycle. Both
// registers run on gated clocks that pulse once a beat.
module bce_lane_dp_call (
  input  logic score_clock,
  input  logic compare_clock,
  input  logic signed [17:0] aw0,
  input  logic signed [17:0] aw1,
  input  logic signed [17:0] q00,
  input  logic signed [17:0] q01,
  input  logic signed [17:0] q11,
  output logic [1:0] call,
  output logic [21:0] gap
);

  typedef logic signed [21:0] score_t;

  function automatic score_t widen(input logic signed [17:0] value);
    return score_t'(value);
  endfunction

  // Scores of bases 1 to 3
  score_t score1;
  score_t score2;
  score_t score3;

  always_ff @(posedge score_clock) begin
    score1 <= widen(q00) - 2 * widen(aw0);
    score2 <= widen(q11) - 2 * widen(aw1);
    score3 <= widen(q00) + widen(q11) + 2 * widen(q01) - 2 * (widen(aw0) + widen(aw1));
  end

  function automatic score_t score(input logic [1:0] base);
    case (base)
      2'd1: return score1;
      2'd2: return score2;
      2'd3: return score3;
      default: return '0;
    endcase
  endfunction

  // Pairwise order, before[x][y] for x < y, and ranks
  logic before01;
  logic before02;
  logic before03;
  logic before12;
  logic before13;
  logic before23;
  logic [1:0] rank [0:3];
  logic [1:0] first;
  logic [1:0] runner_up;

  always_comb begin
    before01 = !score1[21];
    before02 = !score2[21];
    before03 = !score3[21];
    before12 = score1 <= score2;
    before13 = score1 <= score3;
    before23 = score2 <= score3;

    rank[0] = 2'(!before01) + 2'(!before02) + 2'(!before03);
    rank[1] = 2'(before01) + 2'(!before12) + 2'(!before13);
    rank[2] = 2'(before02) + 2'(before12) + 2'(!before23);
    rank[3] = 2'(before03) + 2'(before13) + 2'(before23);

    first = '0;
    runner_up = '0;
    for (int b = 0; b < 4; b++) begin
      if (rank[b] == 2'd0)
        first = 2'(b);
      if (rank[b] == 2'd1)
        runner_up = 2'(b);
    end
  end

  // The encoding is fixed, because Yosys takes this register for a state machine and would recode it one-hot
  // under the same name, so that its bits no longer match the RTL's.
  (* fsm_encoding = "none" *) logic [1:0] second;

  always_ff @(posedge compare_clock) begin
    call <= first;
    second <= runner_up;
  end

  assign gap = 22'(score(second) - score(call));

endmodule

// Two-flop synchroniser of a level
module bce_sync2 #(parameter int WIDTH = 1) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage;

  // No reset: the stages keep sampling while their domain is in reset, so the level is true when it ends.
  always_ff @(posedge clk) begin
    stage <= d;
    q <= stage;
  end

endmodule

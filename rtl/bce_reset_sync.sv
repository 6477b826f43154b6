// Reset synchroniser: asserted at once, released on the second clock edge
module bce_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage;
  logic synchronised;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 1'b0;
      synchronised <= 1'b0;
    end else begin
      stage <= 1'b1;
      synchronised <= stage;
    end
  end

  // The tester drives the reset pin directly in scan mode
  assign rst_n = scan_mode ? async_rst_n : synchronised;

endmodule

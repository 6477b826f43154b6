// Sequential cells of the kit with a 10 ps clock-to-output delay
// The kit's own models switch in zero time, so a flop behind a deeper branch of the clock tree would take its
// neighbour's new value. Only the _R flavour is written here; the script copies it for _L and _SL.
`timescale 1ns/1ps

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= #0.01 ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= #0.01 D;
endmodule

module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= #0.01 ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= #0.01 ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(negedge CLK) QN <= #0.01 ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= #0.01 D;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= #0.01 1'b1;
    else if (!SETN) QN <= #0.01 1'b0;
    else QN <= #0.01 ~D;
  end
endmodule

module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= #0.01 ~(SE ? SI : D);
endmodule

module DHLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (CLK) Q <= #0.01 D;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (CLK) Q <= #0.01 D;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (CLK) Q <= #0.01 D;
endmodule

module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (!CLK) Q <= #0.01 D;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (!CLK) Q <= #0.01 D;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(*) if (!CLK) Q <= #0.01 D;
endmodule

// Clock gates
// The enable is latched while the clock is low; the gated clock itself has no delay.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always @(*) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

// The kit's own models switch their UDP flops in the active region, so a flop behind a clock gate or a tree
// buffer can take its neighbour's new value. These switch in the NBA region and keep unknown inputs unknown.
`timescale 1ns/1ps

// SCAN FLOPS
module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// PLAIN FLOPS
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(posedge CLK) Q <= D;
endmodule

// FALLING-EDGE FLOPS
module SDFLx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFLQNx1_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx2_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQNx3_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(negedge CLK) QN <= ~D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(negedge CLK) Q <= D;
endmodule

// Reset asserted gives QN = 1, set asserted gives QN = 0.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule

// LOCKUP LATCHES
module DLLx1_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(CLK or D)
    if (CLK === 1'b0) Q <= D;
    else if (CLK !== 1'b1 && Q !== D) Q <= 1'bx;
endmodule

module DLLx2_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(CLK or D)
    if (CLK === 1'b0) Q <= D;
    else if (CLK !== 1'b1 && Q !== D) Q <= 1'bx;
endmodule

module DLLx3_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(CLK or D)
    if (CLK === 1'b0) Q <= D;
    else if (CLK !== 1'b1 && Q !== D) Q <= 1'bx;
endmodule

// HIGH LATCHES
module DHLx1_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(CLK or D)
    if (CLK === 1'b1) Q <= D;
    else if (CLK !== 1'b0 && Q !== D) Q <= 1'bx;
endmodule

module DHLx2_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(CLK or D)
    if (CLK === 1'b1) Q <= D;
    else if (CLK !== 1'b0 && Q !== D) Q <= 1'bx;
endmodule

module DHLx3_ASAP7_75t_R (output reg Q, input D, CLK);
  always @(CLK or D)
    if (CLK === 1'b1) Q <= D;
    else if (CLK !== 1'b0 && Q !== D) Q <= 1'bx;
endmodule

// CLOCK GATES
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg open;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0) open <= ENA | SE;
    else if (CLK !== 1'b1 && open !== (ENA | SE)) open <= 1'bx;
  assign GCLK = CLK & open;
endmodule

// PHYSICAL CELLS
// The kit's empty models leave out these two.
module DECAPx2b_ASAP7_75t_R;
endmodule

module TAPCELL_WITH_FILLER_ASAP7_75t_R;
endmodule

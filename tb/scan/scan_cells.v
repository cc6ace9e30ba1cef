// Sequential cell models for the scan flush in Verilator

// These models run in Verilator in place of the kit's sequential models. With the kit's table primitives, bits
// passed through two flops in one edge, and port chain 0 of 3,459 flops came out at 1,761. Nonblocking updates keep
// every flop on its old value until the whole clock tree has switched.

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  // clear and set act at once; set wins, as in the kit's view
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

module DLLx1_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  // transparent while the clock is low
  always @(CLK or D) if (!CLK) Q <= D;
endmodule

module DLLx2_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  // transparent while the clock is low
  always @(CLK or D) if (!CLK) Q <= D;
endmodule

module DLLx3_ASAP7_75t_R (Q, D, CLK);
  output reg Q;
  input D, CLK;

  // transparent while the clock is low
  always @(CLK or D) if (!CLK) Q <= D;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx3_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx4DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx5p33DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx6p67DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx8DC_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;

  // latch the enable while the clock is low
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;
  assign GCLK = CLK & enable;
endmodule

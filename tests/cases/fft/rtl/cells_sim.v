// ASAP7 cells used in the RTL, modelled from their Liberty functions for simulation

module INVx2_ASAP7_75t_L (input A, output Y);
  assign Y = !A;
endmodule

module BUFx4_ASAP7_75t_L (input A, output Y);
  assign Y = A;
endmodule

module AO22x2_ASAP7_75t_L (input A1, A2, B1, B2, output Y);
  assign Y = (A1 && A2) || (B1 && B2);
endmodule

module DFFHQNx1_ASAP7_75t_L (input CLK, D, output reg QN);
  always @(posedge CLK)
    QN <= !D;
endmodule

// SETN low clears the stored bit (QN low), RESETN low presets it (QN high),
// and SETN wins when both are low.
module DFFASRHQNx1_ASAP7_75t_L (input CLK, D, RESETN, SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
endmodule

module DLLx1_ASAP7_75t_L (input CLK, D, output reg Q);
  always_latch
    if (!CLK)
      Q = D;
endmodule

module DHLx1_ASAP7_75t_L (input CLK, D, output reg Q);
  always_latch
    if (CLK)
      Q = D;
endmodule

module ICGx1_ASAP7_75t_L (input CLK, ENA, SE, output GCLK);
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA || SE;

  assign GCLK = CLK && enable;
endmodule

module ICGx2_ASAP7_75t_L (input CLK, ENA, SE, output GCLK);
  reg enable;

  always_latch
    if (!CLK)
      enable = ENA || SE;

  assign GCLK = CLK && enable;
endmodule

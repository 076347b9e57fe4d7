// IHP SG13G2 cells used in the RTL, modelled from their Liberty functions for simulation.
// Sequential cells keep their state in IQ, the Liberty's own name for it.

/* verilator lint_off DECLFILENAME */

module sg13g2_mux2_2 (input A0, A1, S, output X);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_buf_4 (input A, output X);
  assign X = A;
endmodule

module sg13g2_dfrbp_1 (input CLK, D, RESET_B, output Q, Q_N);
  reg IQ;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      IQ <= 1'b0;
    else
      IQ <= D;

  assign Q = IQ;
  assign Q_N = !IQ;
endmodule

module sg13g2_dfrbpq_1 (input CLK, D, RESET_B, output Q);
  reg IQ;

  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      IQ <= 1'b0;
    else
      IQ <= D;

  assign Q = IQ;
endmodule

module sg13g2_dllrq_1 (input D, GATE_N, RESET_B, output Q);
  reg IQ;

  always_latch
    if (!RESET_B)
      IQ = 1'b0;
    else if (!GATE_N)
      IQ = D;

  assign Q = IQ;
endmodule

module sg13g2_dlhq_1 (input D, GATE, output Q);
  reg IQ;

  always_latch
    if (GATE)
      IQ = D;

  assign Q = IQ;
endmodule

// The enable latch is open while CLK is low and takes GATE or SCE
module sg13g2_slgcp_1 (input CLK, GATE, SCE, output GCLK);
  reg int_GATE;

  always_latch
    if (!CLK)
      int_GATE = GATE || SCE;

  assign GCLK = CLK && int_GATE;
endmodule

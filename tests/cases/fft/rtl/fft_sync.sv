// Two-stage synchronizer of a level into another clock domain, no reset
module fft_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Both stages have only QN, so the first stage holds the inverse of d
  // and the second gives d again, two edges late.
  logic stage0_qn;

  DFFHQNx1_ASAP7_75t_L u_stage0 (.CLK(clk), .D(d), .QN(stage0_qn));

  DFFHQNx1_ASAP7_75t_L u_stage1 (.CLK(clk), .D(stage0_qn), .QN(q));

endmodule

// Two-stage synchronizer of a level into another clock domain, no reset
module fec_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage0_q;

  sg13g2_dfrbpq_1 u_stage0 (.CLK(clk), .D(d), .RESET_B(1'b1), .Q(stage0_q));

  sg13g2_dfrbpq_1 u_stage1 (.CLK(clk), .D(stage0_q), .RESET_B(1'b1), .Q(q));

endmodule

// Two-stage reset synchronizer, asynchronous assert and synchronous release
module fec_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic run
);

  logic stage0_q;

  sg13g2_dfrbpq_1 u_stage0 (.CLK(clk), .D(1'b1), .RESET_B(rst_n), .Q(stage0_q));

  sg13g2_dfrbpq_1 u_stage1 (.CLK(clk), .D(stage0_q), .RESET_B(rst_n), .Q(run));

endmodule

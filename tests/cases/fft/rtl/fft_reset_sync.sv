// Two-stage reset synchronizer, asynchronous assert and synchronous release
module fft_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic run
);

  // Both stages have only QN, so the first stage is preset by the reset
  // and the second cleared by it. run is low in reset and rises on the
  // second edge after rst_n is released.
  logic stage0_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage0 (
    .CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK(clk), .D(stage0_qn), .RESETN(1'b1), .SETN(rst_n), .QN(run)
  );

endmodule

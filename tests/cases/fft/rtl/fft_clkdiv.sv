// Divide-by-two of the core clock
module fft_clkdiv (
  input  logic clk_in,
  output logic clk_out
);

  // The flop has no reset, so the divided clock keeps running through
  // either domain reset. Its QN feeds its own D to toggle.
  logic state_n;

  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk_in), .D(state_n), .QN(state_n));

  // The generated clock is defined on this buffer's output
  BUFx4_ASAP7_75t_L u_buf (.A(state_n), .Y(clk_out));

endmodule

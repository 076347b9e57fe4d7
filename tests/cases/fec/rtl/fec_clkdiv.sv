// Divide-by-two of the core clock
module fec_clkdiv (
  input  logic clk_in,
  output logic clk_out
);

  // RESET_B is tied high, so the divided clock keeps running through both
  // domain resets. Q_N feeds its own D to toggle.
  logic state_n;

  /* verilator lint_off PINCONNECTEMPTY */
  sg13g2_dfrbp_1 u_flop (.CLK(clk_in), .D(state_n), .RESET_B(1'b1), .Q(), .Q_N(state_n));
  /* verilator lint_on PINCONNECTEMPTY */

  // The generated clock is defined on this buffer's output
  sg13g2_buf_4 u_buf (.A(state_n), .X(clk_out));

endmodule

// Core clock select, one kit mux
module fec_clkmux (
  input  logic clk_pll,
  input  logic clk_ref,
  input  logic clk_sel,
  output logic clk_out
);

  sg13g2_mux2_2 u_mux (.A0(clk_pll), .A1(clk_ref), .S(clk_sel), .X(clk_out));

endmodule

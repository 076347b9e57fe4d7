// Core clock select built from kit cells
module fft_clkmux (
  input  logic clk_pll,
  input  logic clk_ref,
  input  logic clk_sel,
  output logic clk_out
);

  logic sel_n;

  INVx2_ASAP7_75t_L u_inv (.A(clk_sel), .Y(sel_n));

  AO22x2_ASAP7_75t_L u_mux (
    .A1(clk_pll), .A2(sel_n),
    .B1(clk_ref), .B2(clk_sel),
    .Y (clk_out)
  );

endmodule

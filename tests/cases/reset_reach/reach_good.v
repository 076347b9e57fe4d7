// Control reset into the core only through the run synchronizer
module reach_top (
  input  clk_pll,
  input  clk_ref,
  input  clk_sel,
  input  rst_ctrl_n,
  input  cfg_valid,
  input  in_valid,
  output clk_ctrl,
  output cfg_ready,
  output cfg_seen,
  output out_valid
);

  wire high, sel_n, clk_core, state_n;
  wire ctrl_stage0_qn, run_stage0_qn, ctrl_run_core;
  wire cfg_valid_d, frame_d;

  TIEHIx1_ASAP7_75t_L u_tie (.H(high));

  // Clock mux and divider
  INVx2_ASAP7_75t_L \u_clkmux.u_inv  (.A(clk_sel), .Y(sel_n));
  AO22x2_ASAP7_75t_L \u_clkmux.u_mux  (.A1(clk_pll), .A2(sel_n), .B1(clk_ref), .B2(clk_sel), .Y(clk_core));
  DFFHQNx1_ASAP7_75t_L \u_clkdiv.u_flop  (.CLK(clk_core), .D(state_n), .QN(state_n));
  BUFx4_ASAP7_75t_L \u_clkdiv.u_buf  (.A(state_n), .Y(clk_ctrl));

  // Control reset synchronizer, run signal on cfg_ready
  DFFASRHQNx1_ASAP7_75t_L \u_sync_ctrl.u_stage0  (.CLK(clk_ctrl), .D(high), .QN(ctrl_stage0_qn),
    .RESETN(rst_ctrl_n), .SETN(high));
  DFFASRHQNx1_ASAP7_75t_L \u_sync_ctrl.u_stage1  (.CLK(clk_ctrl), .D(ctrl_stage0_qn), .QN(cfg_ready),
    .RESETN(high), .SETN(rst_ctrl_n));

  // Control register
  AND2x2_ASAP7_75t_L u_cfg_and (.A(cfg_valid), .B(cfg_ready), .Y(cfg_valid_d));
  DFFHQNx1_ASAP7_75t_L cfg_valid_q (.CLK(clk_ctrl), .D(cfg_valid_d), .QN(cfg_seen));

  // Run signal on the core clock
  DFFHQNx1_ASAP7_75t_L \u_sync_run.u_stage0  (.CLK(clk_core), .D(cfg_ready), .QN(run_stage0_qn));
  DFFHQNx1_ASAP7_75t_L \u_sync_run.u_stage1  (.CLK(clk_core), .D(run_stage0_qn), .QN(ctrl_run_core));

  // Core register
  AND2x2_ASAP7_75t_L u_frame_and (.A(in_valid), .B(ctrl_run_core), .Y(frame_d));
  DFFHQNx1_ASAP7_75t_L frame_q (.CLK(clk_core), .D(frame_d), .QN(out_valid));

endmodule

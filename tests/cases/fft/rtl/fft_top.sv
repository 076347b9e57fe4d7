// Streaming FFT test block: clocks, resets, control domain and the datapath
module fft_top #(
`ifdef FFT_REDUCED
  parameter int LOG2N             = 4,
  parameter int WIDTH             = 8,
  parameter int TWIDDLE_WIDTH     = 8,
  parameter int SRAM_DELAY_MIN    = 128,
  parameter int REORDER_RAM_WORDS = 8
`else
  parameter int LOG2N             = 10,
  parameter int WIDTH             = 10,
  parameter int TWIDDLE_WIDTH     = 10,
  parameter int SRAM_DELAY_MIN    = 128,
  parameter int REORDER_RAM_WORDS = 896
`endif
) (
  input  logic             clk_pll,
  input  logic             clk_ref,
  input  logic             clk_sel,
  input  logic             rst_core_n,
  input  logic             rst_ctrl_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,

  output logic             out_valid,
  output logic             out_first,
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im,

  output logic             clk_ctrl,
  input  logic             cfg_valid,
  output logic             cfg_ready,
  input  logic [LOG2N-1:0] cfg_scale,
  output logic [15:0]      stat_frames,
  output logic             stat_overflow
);

  // Clocks
  logic clk_core;

  fft_clkmux u_clkmux (.clk_pll(clk_pll), .clk_ref(clk_ref), .clk_sel(clk_sel), .clk_out(clk_core));

  fft_clkdiv u_clkdiv (.clk_in(clk_core), .clk_out(clk_ctrl));

  // Resets
  logic core_run, ctrl_run;

  fft_reset_sync u_sync_core (.clk(clk_core), .rst_n(rst_core_n), .run(core_run));

  fft_reset_sync u_sync_ctrl (.clk(clk_ctrl), .rst_n(rst_ctrl_n), .run(ctrl_run));

  assign in_ready = core_run;
  assign cfg_ready = ctrl_run;

  // Control port, registered at the boundary
  logic cfg_valid_q;
  logic [LOG2N-1:0] cfg_scale_q;

  always_ff @(posedge clk_ctrl) begin
    cfg_valid_q <= cfg_valid && ctrl_run;
    cfg_scale_q <= cfg_scale;
  end

  // The control run signal falls at once with rst_ctrl_n, at any time
  // against the core clock. The schedule register and the core take the
  // control reset only through this synchronizer, so every bit of the
  // schedule that a frame takes switches at one core edge.
  logic ctrl_run_core;

  fft_sync u_sync_run (.clk(clk_core), .d(ctrl_run), .q(ctrl_run_core));

  // Control domain
  logic [LOG2N-1:0] scale_q, core_scale;
  logic frame_event, overflow_event;

  always_ff @(posedge clk_ctrl)
    if (!ctrl_run_core)
      scale_q <= '1;
    else if (cfg_valid_q)
      scale_q <= cfg_scale_q;

  assign core_scale = ctrl_run_core ? scale_q : '1;

  always_ff @(posedge clk_ctrl)
    if (!ctrl_run) begin
      stat_frames <= '0;
      stat_overflow <= 1'b0;
    end else begin
      if (frame_event)
        stat_frames <= stat_frames + 1'b1;
      if (overflow_event)
        stat_overflow <= 1'b1;
    end

  // Streaming port, registered at the boundary. The data flops capture
  // every cycle, so each port bit reaches only its own flop.
  logic core_reset;
  logic in_valid_q;
  logic [WIDTH-1:0] in_re_q, in_im_q;

  assign core_reset = !core_run;

  always_ff @(posedge clk_core) begin
    in_valid_q <= in_valid && core_run;
    in_re_q <= in_re;
    in_im_q <= in_im;
  end

  // Core domain
  logic wr_valid;
  logic [LOG2N-1:0] wr_pos;
  logic [WIDTH-1:0] wr_re, wr_im;
  logic overflow, frame_done;

  fft_core #(
    .LOG2N(LOG2N), .WIDTH(WIDTH), .TWIDDLE_WIDTH(TWIDDLE_WIDTH), .SRAM_DELAY_MIN(SRAM_DELAY_MIN)
  ) u_core (
    .clk(clk_core), .reset(core_reset), .valid(in_valid_q),
    .in_re(in_re_q), .in_im(in_im_q), .scale(core_scale),
    .wr_valid(wr_valid), .wr_pos(wr_pos), .wr_re(wr_re), .wr_im(wr_im),
    .overflow(overflow)
  );

  fft_reorder #(.LOG2N(LOG2N), .WIDTH(WIDTH), .RAM_WORDS(REORDER_RAM_WORDS)) u_reorder (
    .clk(clk_core), .reset(core_reset),
    .wr_valid(wr_valid), .wr_pos(wr_pos), .wr_re(wr_re), .wr_im(wr_im),
    .out_valid(out_valid), .out_first(out_first), .out_re(out_re), .out_im(out_im),
    .frame_done(frame_done)
  );

  // Events for the control domain are held two core cycles, so exactly one
  // edge of the divided clock sees each of them whatever its phase. These
  // registers have no reset, so that a frame that ends just before a core
  // reset is still counted. They clear within two cycles of the reset anyway.
  logic frame_done_q, overflow_q;

  always_ff @(posedge clk_core) begin
    frame_done_q <= frame_done;
    overflow_q <= overflow;
    frame_event <= frame_done || frame_done_q;
    overflow_event <= overflow || overflow_q;
  end

endmodule

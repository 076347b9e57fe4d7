// Radix-2^2 single-path delay feedback pipeline. Stage s has a delay line
// of N/2^(s+1) samples, and a twiddle multiplier follows every second stage
// except the last. Everything moves only on an accepted input sample. Each
// point of the pipeline has its own position counter, which reads 0 when the
// first sample after reset gets there, and is live from then on.
module fft_core #(
  parameter int LOG2N          = 10,
  parameter int WIDTH          = 16,
  parameter int TWIDDLE_WIDTH  = 16,
  parameter int SRAM_DELAY_MIN = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             advance,
  input  logic [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0] in_im,
  input  logic [LOG2N-1:0] scale,
  output logic             wr_valid,
  output logic [LOG2N-1:0] wr_pos,
  output logic [WIDTH-1:0] wr_re,
  output logic [WIDTH-1:0] wr_im,
  output logic             overflow
);

  localparam int N = 2 ** LOG2N;
  localparam int STAGES = LOG2N;
  localparam int MULT_LATENCY = 4;

  // Latency from the input port to the input of stage s
  function automatic int stage_latency(input int s);
    int latency = 1;
    for (int i = 0; i < s; i++) begin
      latency += (N >> (i + 1)) + 1;
      if (i % 2 == 1)
        latency += MULT_LATENCY;
    end
    return latency;
  endfunction

  localparam int WRITE_LATENCY = stage_latency(STAGES - 1) + 2;
  localparam int FW = $clog2(WRITE_LATENCY + 1);

  // Samples accepted since reset, held at the pipeline length
  logic [FW-1:0] filled;

  always_ff @(posedge clk)
    if (reset)
      filled <= '0;
    else if (advance && filled != FW'(WRITE_LATENCY))
      filled <= filled + 1'b1;

  // Input register and frame schedule
  logic [LOG2N-1:0] in_pos;
  logic [WIDTH-1:0] in_re_q, in_im_q;
  logic [LOG2N-1:0] in_scale;
  logic [WIDTH-1:0] x_re [STAGES+1];
  logic [WIDTH-1:0] x_im [STAGES+1];

  always_ff @(posedge clk)
    if (reset)
      in_pos <= '0;
    else if (advance)
      in_pos <= in_pos + 1'b1;

  always_ff @(posedge clk)
    if (reset)
      in_scale <= '1;
    else if (advance && in_pos == '0)
      in_scale <= scale;

  always_ff @(posedge clk)
    if (advance) begin
      in_re_q <= in_re;
      in_im_q <= in_im;
    end

  assign x_re[0] = in_re_q;
  assign x_im[0] = in_im_q;

  logic [LOG2N-1:0] stage_scale [STAGES+1];
  logic [STAGES-1:0] stage_overflow;
  logic [STAGES/2-2:0] twiddle_overflow;

  assign stage_scale[0] = in_scale;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int LATENCY = stage_latency(s);
    localparam int DELAY = N >> (s + 1);
    localparam bit LAST = s == STAGES - 1;
    localparam bit MULTIPLY = s % 2 == 1 && !LAST;

    logic [LOG2N-1:0] pos;
    logic [LOG2N-1:0] frame_scale;
    logic [WIDTH-1:0] y_re, y_im;

    // Position of the sample at the stage input
    always_ff @(posedge clk)
      if (reset)
        pos <= LOG2N'(-LATENCY);
      else if (advance)
        pos <= pos + 1'b1;

    // Schedule of the frame that this stage is working on
    always_ff @(posedge clk)
      if (reset)
        frame_scale <= '1;
      else if (advance && pos == '0)
        frame_scale <= stage_scale[s];

    assign stage_scale[s+1] = frame_scale;

    fft_stage #(
      .LOG2N(LOG2N), .WIDTH(WIDTH), .DELAY(DELAY), .ROTATE(s % 2 == 1),
      .REGISTERED(!LAST), .USE_SRAM(DELAY >= SRAM_DELAY_MIN)
    ) u_stage (
      .clk(clk), .reset(reset), .advance(advance), .live(filled >= FW'(LATENCY)),
      .pos(pos), .scale(frame_scale[s]), .x_re(x_re[s]), .x_im(x_im[s]),
      .y_re(y_re), .y_im(y_im), .overflow(stage_overflow[s])
    );

    if (MULTIPLY) begin : g_twiddle
      localparam int MULT_LAT = LATENCY + DELAY + 1;
      logic [LOG2N-1:0] mult_pos;

      // One ahead of the sample at the multiplier input
      always_ff @(posedge clk)
        if (reset)
          mult_pos <= LOG2N'(1 - MULT_LAT);
        else if (advance)
          mult_pos <= mult_pos + 1'b1;

      fft_twiddle #(
        .LOG2N(LOG2N), .GROUP(s / 2), .WIDTH(WIDTH), .TWIDDLE_WIDTH(TWIDDLE_WIDTH)
      ) u_twiddle (
        .clk(clk), .advance(advance), .live(filled >= FW'(MULT_LAT)), .next_pos(mult_pos),
        .x_re(y_re), .x_im(y_im), .y_re(x_re[s+1]), .y_im(x_im[s+1]),
        .overflow(twiddle_overflow[s/2])
      );
    end else begin : g_pass
      assign x_re[s+1] = y_re;
      assign x_im[s+1] = y_im;
    end
  end

  // Output of the last stage, written into the reorder buffer
  always_ff @(posedge clk)
    if (reset)
      wr_pos <= LOG2N'(-WRITE_LATENCY);
    else if (advance)
      wr_pos <= wr_pos + 1'b1;

  assign wr_valid = advance && filled == FW'(WRITE_LATENCY);
  assign wr_re = x_re[STAGES];
  assign wr_im = x_im[STAGES];
  assign overflow = |{stage_overflow, twiddle_overflow};

endmodule

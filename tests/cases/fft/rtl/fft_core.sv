// Radix-2^2 single-path delay feedback pipeline. Stage s has a delay line
// of N/2^(s+1) samples, and a twiddle multiplier follows every second stage
// except the last. An accepted sample carries its own advance through the
// pipeline: each point moves on the advance of the point before it, one
// register later, so no enable net spans more than one point. Each stage
// also counts the positions of its input samples, and reads 0 and turns live
// when the first sample after reset gets there.
module fft_core #(
  parameter int LOG2N          = 10,
  parameter int WIDTH          = 16,
  parameter int TWIDDLE_WIDTH  = 16,
  parameter int SRAM_DELAY_MIN = 128
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             valid,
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

  // A shift-register delay line moves in lanes of this many samples, each
  // on its own copy of the stage advance
  localparam int LANE_SAMPLES = 8;

  // Samples that reach stage s before the first sample after reset does
  function automatic int stage_latency(input int s);
    return N - (N >> s);
  endfunction

  logic [WIDTH-1:0] x_re [STAGES+1];
  logic [WIDTH-1:0] x_im [STAGES+1];
  logic [LOG2N-1:0] stage_scale [STAGES+1];
  logic arrive [STAGES+1];
  logic [STAGES-1:0] stage_overflow;
  logic [STAGES/2-2:0] twiddle_overflow;
  logic last_advance, last_started;

  assign x_re[0] = in_re;
  assign x_im[0] = in_im;
  assign stage_scale[0] = scale;
  assign arrive[0] = valid;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int LATENCY = stage_latency(s);
    localparam int DELAY = N >> (s + 1);
    localparam bit LAST = s == STAGES - 1;
    localparam bit MULTIPLY = s % 2 == 1 && !LAST;
    localparam bit USE_SRAM = DELAY >= SRAM_DELAY_MIN;
    // Stage 0 keeps one lane, since copies there would be more flops on the in_valid port
    localparam int LANES = (s == 0 || USE_SRAM || DELAY < 2 * LANE_SAMPLES) ? 1 : DELAY / LANE_SAMPLES;

    logic advance;
    logic [LANES-1:0] line_advance;
    logic [LOG2N-1:0] pos;
    logic started, live;
    logic [LOG2N-1:0] frame_scale;
    logic [WIDTH-1:0] y_re, y_im;

    // Stage advance, and copies of it for a long shift register. Stage 0
    // moves on the boundary register itself. The copies are equal by design,
    // and the keep attribute stops synthesis from merging them into one net.
    if (s == 0) begin : g_first
      assign advance = arrive[0];
    end else begin : g_next
      (* keep *)
      always_ff @(posedge clk)
        advance <= !reset && arrive[s];
    end

    if (LANES == 1) begin : g_one_lane
      assign line_advance = advance;
    end else begin : g_lanes
      for (genvar l = 0; l < LANES; l++) begin : g_lane
        (* keep *)
        always_ff @(posedge clk)
          line_advance[l] <= !reset && arrive[s];
      end
    end

    // Position of the sample at the stage input
    always_ff @(posedge clk)
      if (reset)
        pos <= LOG2N'(-LATENCY);
      else if (advance)
        pos <= pos + 1'b1;

    always_ff @(posedge clk)
      if (reset)
        started <= 1'b0;
      else if (advance && pos == '0)
        started <= 1'b1;

    assign live = started || pos == '0;

    // Schedule of the frame that this stage is working on
    always_ff @(posedge clk)
      if (reset)
        frame_scale <= '1;
      else if (advance && pos == '0)
        frame_scale <= stage_scale[s];

    assign stage_scale[s+1] = frame_scale;

    fft_stage #(
      .LOG2N(LOG2N), .WIDTH(WIDTH), .DELAY(DELAY), .ROTATE(s % 2 == 1),
      .REGISTERED(!LAST), .USE_SRAM(USE_SRAM), .LANES(LANES)
    ) u_stage (
      .clk(clk), .reset(reset), .advance(advance), .line_advance(line_advance), .live(live),
      .pos(pos), .scale(frame_scale[s]), .x_re(x_re[s]), .x_im(x_im[s]),
      .y_re(y_re), .y_im(y_im), .overflow(stage_overflow[s])
    );

    if (MULTIPLY) begin : g_twiddle
      logic [LOG2N-1:0] mult_pos;
      logic mult_started;

      // Position of the sample going into the stage output register
      always_ff @(posedge clk)
        if (reset)
          mult_pos <= LOG2N'(-LATENCY - DELAY);
        else if (advance)
          mult_pos <= mult_pos + 1'b1;

      always_ff @(posedge clk)
        if (reset)
          mult_started <= 1'b0;
        else if (advance && mult_pos == '0)
          mult_started <= 1'b1;

      fft_twiddle #(
        .LOG2N(LOG2N), .GROUP(s / 2), .WIDTH(WIDTH), .TWIDDLE_WIDTH(TWIDDLE_WIDTH)
      ) u_twiddle (
        .clk(clk), .reset(reset), .advance(advance), .live(mult_started || mult_pos == '0),
        .next_pos(mult_pos), .x_re(y_re), .x_im(y_im), .y_re(x_re[s+1]), .y_im(x_im[s+1]),
        .done(arrive[s+1]), .overflow(twiddle_overflow[s/2])
      );
    end else begin : g_pass
      assign x_re[s+1] = y_re;
      assign x_im[s+1] = y_im;
      assign arrive[s+1] = advance;
    end

    if (LAST) begin : g_last
      assign last_advance = advance;
      assign last_started = started;
    end
  end

  // Write into the reorder buffer, one cycle behind the last stage. The last
  // stage's output lags its input by one sample, so it is live once that
  // input has been.
  always_ff @(posedge clk)
    if (reset) begin
      wr_valid <= 1'b0;
      wr_pos <= '0;
    end else begin
      wr_valid <= last_advance && last_started;
      if (wr_valid)
        wr_pos <= wr_pos + 1'b1;
    end

  assign wr_re = x_re[STAGES];
  assign wr_im = x_im[STAGES];
  assign overflow = |{stage_overflow, twiddle_overflow};

endmodule

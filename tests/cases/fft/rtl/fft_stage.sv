// One radix-2 single-path delay feedback stage. While the delay bit of the
// position is low the stage fills its delay line and passes out the
// differences left from the previous block. While it is high the butterfly
// sends out the sum of the delayed and the new sample and stores their
// difference, turning the new sample by -j first in the upper half of a
// BF2II block.
module fft_stage #(
  parameter int LOG2N      = 10,
  parameter int WIDTH      = 16,
  parameter int DELAY      = 512,
  parameter bit ROTATE     = 0,
  parameter bit REGISTERED = 1,
  parameter bit USE_SRAM   = 0,
  parameter int LANES      = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             advance,
  input  logic [LANES-1:0] line_advance,
  input  logic             live,
  input  logic [LOG2N-1:0] pos,
  input  logic             scale,
  input  logic [WIDTH-1:0] x_re,
  input  logic [WIDTH-1:0] x_im,
  output logic [WIDTH-1:0] y_re,
  output logic [WIDTH-1:0] y_im,
  output logic             overflow
);

  localparam int DBIT = $clog2(DELAY);

  localparam logic signed [WIDTH+1:0] MAX_VALUE = (WIDTH+2)'(2 ** (WIDTH - 1) - 1);
  localparam logic signed [WIDTH+1:0] MIN_VALUE = -MAX_VALUE - 1;

  // Halve with rounding half up, then saturate to WIDTH bits. Bit WIDTH of
  // the result flags saturation, which even a halved difference can reach.
  function automatic logic [WIDTH:0] shape(input logic signed [WIDTH:0] value, input logic halve);
    logic signed [WIDTH+1:0] wide;
    wide = (WIDTH+2)'(value);
    if (halve)
      wide = (wide + 1) >>> 1;
    if (wide > MAX_VALUE)
      return {1'b1, MAX_VALUE[WIDTH-1:0]};
    if (wide < MIN_VALUE)
      return {1'b1, MIN_VALUE[WIDTH-1:0]};
    return {1'b0, wide[WIDTH-1:0]};
  endfunction

  logic [2*WIDTH-1:0] delayed;
  logic [2*WIDTH-1:0] line_in;
  logic signed [WIDTH-1:0] a_re, a_im, b_re, b_im;
  logic signed [WIDTH:0] sum_re, sum_im, diff_re, diff_im;
  logic [WIDTH:0] sum_re_s, sum_im_s, diff_re_s, diff_im_s;
  logic compute, turn;
  logic [WIDTH-1:0] next_re, next_im;

  assign compute = pos[DBIT];
  assign turn = ROTATE && pos[DBIT+1];
  assign {a_re, a_im} = delayed;

  // Operand turned by -j where needed
  assign b_re = turn ? x_im : x_re;
  assign b_im = turn ? x_re : x_im;

  // Butterfly
  assign sum_re  = a_re + b_re;
  assign diff_re = a_re - b_re;
  assign sum_im  = turn ? a_im - b_im : a_im + b_im;
  assign diff_im = turn ? a_im + b_im : a_im - b_im;

  assign sum_re_s  = shape(sum_re, scale);
  assign sum_im_s  = shape(sum_im, scale);
  assign diff_re_s = shape(diff_re, scale);
  assign diff_im_s = shape(diff_im, scale);

  assign line_in = compute ? {diff_re_s[WIDTH-1:0], diff_im_s[WIDTH-1:0]} : {x_re, x_im};
  assign {next_re, next_im} = compute ? {sum_re_s[WIDTH-1:0], sum_im_s[WIDTH-1:0]} : delayed;

  fft_delay #(.WIDTH(2 * WIDTH), .DELAY(DELAY), .USE_SRAM(USE_SRAM), .LANES(LANES)) u_delay (
    .clk(clk), .reset(reset), .advance(line_advance), .din(line_in), .dout(delayed)
  );

  // Saturation counts only for data of frames accepted since reset
  logic diff_saturated, sum_saturated;

  assign diff_saturated = diff_re_s[WIDTH] || diff_im_s[WIDTH];

  if (REGISTERED) begin : g_out_reg
    assign sum_saturated = sum_re_s[WIDTH] || sum_im_s[WIDTH];

    always_ff @(posedge clk)
      overflow <= advance && live && compute && (sum_saturated || diff_saturated);

    always_ff @(posedge clk)
      if (advance)
        {y_re, y_im} <= {next_re, next_im};

  end else begin : g_out_late
    // The last stage registers its sum before rounding and saturation, which
    // then lie on the write path into the reorder buffer, one cycle later.
    // That path is meant to reach the negative latch row after the falling
    // edge.
    logic signed [WIDTH:0] raw_re, raw_im;
    logic halve, check;
    logic [WIDTH:0] late_re, late_im;

    always_ff @(posedge clk) begin
      if (advance) begin
        raw_re <= compute ? sum_re : (WIDTH+1)'($signed(a_re));
        raw_im <= compute ? sum_im : (WIDTH+1)'($signed(a_im));
        halve <= compute && scale;
      end
      check <= advance && live && compute;
    end

    assign late_re = shape(raw_re, halve);
    assign late_im = shape(raw_im, halve);
    assign sum_saturated = late_re[WIDTH] || late_im[WIDTH];
    assign y_re = late_re[WIDTH-1:0];
    assign y_im = late_im[WIDTH-1:0];

    always_ff @(posedge clk)
      overflow <= (advance && live && compute && diff_saturated) || (check && sum_saturated);
  end

endmodule

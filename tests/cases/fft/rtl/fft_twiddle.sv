// Twiddle multiplier between two radix-2^2 stage pairs. The sample at offset
// n in quarter q of a block of M = N/4^GROUP is multiplied by exp(-2*pi*i*e/M)
// with e = bitreverse2(q) * n, taken from a table of one eighth of a wave. The
// product uses three multipliers, c*(a+b), a*(d-c) and b*(c+d), and four
// pipeline registers: operands, products, sums and the rounded result. The
// table address is taken with the sample on advance, and each register moves
// one cycle after the one before it, so done is high in the cycle after the
// result register took a sample.
module fft_twiddle #(
  parameter int LOG2N         = 10,
  parameter int GROUP         = 0,
  parameter int WIDTH         = 16,
  parameter int TWIDDLE_WIDTH = 16
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             advance,
  input  logic             live,
  input  logic [LOG2N-1:0] next_pos,
  input  logic [WIDTH-1:0] x_re,
  input  logic [WIDTH-1:0] x_im,
  output logic [WIDTH-1:0] y_re,
  output logic [WIDTH-1:0] y_im,
  output logic             done,
  output logic             overflow
);

  localparam int TW = TWIDDLE_WIDTH;
  localparam int LOG2M = LOG2N - 2 * GROUP;
  localparam int QUARTER = 2 ** (LOG2M - 2);
  localparam int EIGHTH = QUARTER / 2;
  localparam int PW = WIDTH + TW;

  // 2*pi scaled by 2^60
  localparam logic signed [127:0] TWO_PI = 128'sd7244019458077122842;
  localparam logic signed [127:0] ONE = 128'sd1 <<< 60;

  // cos and sin of 2*pi*index/M, rounded to TW-1 fraction bits. The series
  // is summed in 60-bit fixed point so that the rounding matches a double
  // precision reference.
  localparam int EW = 2 * TW;

  function automatic logic [EW-1:0] table_entry(input int index);
    logic signed [127:0] angle, angle2, term, cosine, sine;
    logic signed [127:0] cos_q, sin_q;
    angle  = (TWO_PI * index) >>> LOG2M;
    angle2 = (angle * angle) >>> 60;
    cosine = 0;
    sine   = 0;
    term   = ONE;
    for (int k = 0; k < 40; k += 2) begin
      cosine = (k % 4 == 0) ? cosine + term : cosine - term;
      term   = ((term * angle2) >>> 60) / 128'((k + 1) * (k + 2));
    end
    term = angle;
    for (int k = 1; k < 41; k += 2) begin
      sine = (k % 4 == 1) ? sine + term : sine - term;
      term = ((term * angle2) >>> 60) / 128'((k + 1) * (k + 2));
    end
    cos_q = (cosine + (ONE >>> TW)) >>> (61 - TW);
    sin_q = (sine + (ONE >>> TW)) >>> (61 - TW);
    if (cos_q > 2 ** (TW - 1) - 1)
      cos_q = 2 ** (TW - 1) - 1;
    if (sin_q > 2 ** (TW - 1) - 1)
      sin_q = 2 ** (TW - 1) - 1;
    return {cos_q[TW-1:0], sin_q[TW-1:0]};
  endfunction

  function automatic logic [EIGHTH*EW-1:0] build_table();
    logic [EIGHTH*EW-1:0] table_bits;
    for (int i = 0; i < EIGHTH; i++)
      table_bits[i*EW +: EW] = table_entry(i);
    return table_bits;
  endfunction

  // The entry at 45 degrees is kept apart so that the table address stays
  // within a power of two
  localparam logic [EIGHTH*EW-1:0] TABLE = build_table();
  localparam logic [EW-1:0] DIAGONAL = table_entry(EIGHTH);

  // Table address for the next sample
  logic [1:0] quarter;
  logic [LOG2M-3:0] offset;
  logic [LOG2M-1:0] exponent;
  logic [LOG2M-3:0] index;
  logic [1:0] region_q;
  logic [LOG2M-4:0] entry_q;
  logic swap_q, diagonal_q;

  assign quarter = next_pos[LOG2M-1:LOG2M-2];
  assign offset = next_pos[LOG2M-3:0];
  assign exponent = LOG2M'(offset) * {quarter[0], quarter[1]};
  assign index = exponent[LOG2M-3:0];

  logic [3:0] live_q;

  always_ff @(posedge clk)
    if (advance) begin
      live_q[0] <= live;
      region_q <= exponent[LOG2M-1:LOG2M-2];
      swap_q <= int'(index) > EIGHTH;
      diagonal_q <= int'(index) == EIGHTH;
      entry_q <= (LOG2M-3)'(int'(index) > EIGHTH ? QUARTER - int'(index) : int'(index));
    end

  // cos and sin of the angle within the quarter, from the eighth table
  logic signed [TW-1:0] entry_cos, entry_sin, base_cos, base_sin;
  logic signed [TW:0] base_sum, base_diff;
  logic signed [TW-1:0] w_re;
  logic signed [TW:0] w_sum, w_diff;

  assign {entry_cos, entry_sin} = diagonal_q ? DIAGONAL : TABLE[entry_q*EW +: EW];
  assign {base_cos, base_sin} = swap_q ? {entry_sin, entry_cos} : {entry_cos, entry_sin};
  assign base_sum = base_cos + base_sin;
  assign base_diff = base_cos - base_sin;

  // W^e = c + jd for e in the first three quarters, as c, c+d and d-c
  always_comb
    case (region_q)
      2'd0:    {w_re, w_sum, w_diff} = {base_cos, base_diff, -base_sum};
      2'd1:    {w_re, w_sum, w_diff} = {-base_sin, -base_sum, -base_diff};
      default: {w_re, w_sum, w_diff} = {-base_cos, -base_diff, base_sum};
    endcase

  localparam logic signed [PW+1:0] HALF = (PW+2)'(2 ** (TW - 2));
  localparam logic signed [PW-TW+2:0] MAX_VALUE = (PW-TW+3)'(2 ** (WIDTH - 1) - 1);
  localparam logic signed [PW-TW+2:0] MIN_VALUE = -MAX_VALUE - 1;

  logic signed [WIDTH-1:0] a_re, a_im;
  logic signed [WIDTH:0] a_sum;
  logic signed [TW-1:0] c_re;
  logic signed [TW:0] c_sum, c_diff;
  logic signed [PW:0] p_common, p_re, p_im;
  logic signed [PW+1:0] acc_re, acc_im;
  logic signed [PW-TW+2:0] q_re, q_im;
  logic [3:0] step;

  assign q_re = (PW-TW+3)'(acc_re >>> (TW - 1));
  assign q_im = (PW-TW+3)'(acc_im >>> (TW - 1));

  always_ff @(posedge clk)
    if (reset)
      step <= '0;
    else
      step <= {step[2:0], advance};

  assign done = step[3];

  always_ff @(posedge clk) begin
    if (step[0]) begin
      a_re <= x_re;
      a_im <= x_im;
      a_sum <= $signed(x_re) + $signed(x_im);
      c_re <= w_re;
      c_sum <= w_sum;
      c_diff <= w_diff;
      live_q[1] <= live_q[0];
    end
    if (step[1]) begin
      p_common <= c_re * a_sum;
      p_re <= a_im * c_sum;
      p_im <= a_re * c_diff;
      live_q[2] <= live_q[1];
    end
    if (step[2]) begin
      acc_re <= p_common - p_re + HALF;
      acc_im <= p_common + p_im + HALF;
      live_q[3] <= live_q[2];
    end
    if (step[3]) begin
      y_re <= (q_re > MAX_VALUE) ? MAX_VALUE[WIDTH-1:0] :
              (q_re < MIN_VALUE) ? MIN_VALUE[WIDTH-1:0] : q_re[WIDTH-1:0];
      y_im <= (q_im > MAX_VALUE) ? MAX_VALUE[WIDTH-1:0] :
              (q_im < MIN_VALUE) ? MIN_VALUE[WIDTH-1:0] : q_im[WIDTH-1:0];
    end
  end

  always_ff @(posedge clk)
    overflow <= step[3] && live_q[3] &&
                (q_re > MAX_VALUE || q_re < MIN_VALUE || q_im > MAX_VALUE || q_im < MIN_VALUE);

endmodule

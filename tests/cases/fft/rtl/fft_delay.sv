// Delay line of DELAY samples that moves only when advance is high.
// Short lines are a shift register, moved in LANES equal parts by as many
// copies of the advance. Long lines pack two samples a word into
// a single-port SRAM and alternate a read (even advance) with a write (odd
// advance) to one address. The write side lags one pair in registers and the
// read side leads with a captured word, a pair register and dout, which adds
// six samples to the SRAM's WORDS pairs.
module fft_delay #(
  parameter int WIDTH    = 32,
  parameter int DELAY    = 16,
  parameter bit USE_SRAM = 0,
  parameter int LANES    = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [LANES-1:0] advance,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  if (!USE_SRAM) begin : g_flops
    localparam int LANE_BITS = DELAY / LANES * WIDTH;

    logic [DELAY*WIDTH-1:0] line;
    logic [DELAY*WIDTH-1:0] shifted;

    assign shifted = (DELAY*WIDTH)'({line, din});

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      always_ff @(posedge clk)
        if (advance[l])
          line[l*LANE_BITS +: LANE_BITS] <= shifted[l*LANE_BITS +: LANE_BITS];
    end

    assign dout = line[DELAY*WIDTH-1 -: WIDTH];

  end else begin : g_sram
    localparam int WORDS = (DELAY - 6) / 2;
    localparam bit NARROW = WORDS <= 128 && 2 * WIDTH <= 64;
    localparam int AW = NARROW ? 7 : 8;

    logic          step;
    logic          odd;
    logic [AW-1:0] addr;
    logic [WIDTH-1:0] write_low;
    logic [2*WIDTH-1:0] write_word;
    logic [2*WIDTH-1:0] read_word;
    logic [2*WIDTH-1:0] read_next;
    logic [2*WIDTH-1:0] out_pair;
    logic          read_pending;

    assign step = advance[0];

    // Pair phase and address
    always_ff @(posedge clk)
      if (reset) begin
        odd  <= 1'b0;
        addr <= '0;
      end else if (step) begin
        odd <= !odd;
        if (odd)
          addr <= (addr == AW'(WORDS - 1)) ? '0 : addr + 1'b1;
      end

    // Write side
    always_ff @(posedge clk)
      if (step) begin
        if (!odd)
          write_low <= din;
        else
          write_word <= {din, write_low};
      end

    // Read side. rd_out is taken only in the cycle after a read, because a
    // kit model drives it unknown once ce_in has been low.
    always_ff @(posedge clk) begin
      read_pending <= step && !odd;
      if (read_pending)
        read_next <= read_word;
      if (step && !odd)
        out_pair <= read_next;
      if (step)
        dout <= odd ? out_pair[WIDTH-1:0] : out_pair[2*WIDTH-1:WIDTH];
    end

    if (NARROW) begin : g_narrow
      logic [63:0] rd_out;

      fakeram7_128x64 u_ram (
        .clk(clk), .ce_in(step), .we_in(odd), .addr_in(addr),
        .wd_in(64'(write_word)), .rd_out(rd_out)
      );

      assign read_word = rd_out[2*WIDTH-1:0];

    end else begin : g_wide
      logic [31:0] rd_low, rd_high;

      fakeram7_256x32 u_ram_low (
        .clk(clk), .ce_in(step), .we_in(odd), .addr_in(addr),
        .wd_in(32'(write_word[WIDTH-1:0])), .rd_out(rd_low)
      );

      fakeram7_256x32 u_ram_high (
        .clk(clk), .ce_in(step), .we_in(odd), .addr_in(addr),
        .wd_in(32'(write_word[2*WIDTH-1:WIDTH])), .rd_out(rd_high)
      );

      assign read_word = {rd_high[WIDTH-1:0], rd_low[WIDTH-1:0]};
    end
  end

endmodule

// Output reorder buffer with two pages. One page is written in bit-reversed
// order while the other is read in natural order at one word a cycle, so a
// page never sees a read and a write in the same cycle and every bank can
// be single-port. The first RAM_WORDS words of a page are SRAM banks and
// the tail is a flip-flop array in page 0 and a latch array in page 1.
module fft_reorder #(
  parameter int LOG2N     = 10,
  parameter int WIDTH     = 16,
  parameter int RAM_WORDS = 896
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             wr_valid,
  input  logic [LOG2N-1:0] wr_pos,
  input  logic [WIDTH-1:0] wr_re,
  input  logic [WIDTH-1:0] wr_im,
  output logic             out_valid,
  output logic             out_first,
  output logic [WIDTH-1:0] out_re,
  output logic [WIDTH-1:0] out_im,
  output logic             frame_done
);

  localparam int N = 2 ** LOG2N;
  localparam int REMAINDER = RAM_WORDS % 256;
  localparam int WIDE_BANKS = RAM_WORDS / 256 + (REMAINDER > 128 ? 1 : 0);
  localparam int NARROW_BANKS = (REMAINDER > 0 && REMAINDER <= 128) ? 1 : 0;
  localparam int ARRAY_WORDS = N - RAM_WORDS;
  localparam int NARROW_BASE = 256 * WIDE_BANKS;
  localparam int ARRAY_BANK = WIDE_BANKS + NARROW_BANKS;
  localparam int BANKS = ARRAY_BANK + 1;
  localparam int BW = $clog2(BANKS + 1);
  localparam int AAW = $clog2(ARRAY_WORDS);

  function automatic logic [BW-1:0] bank_of(input logic [LOG2N-1:0] addr);
    if (int'(addr) < NARROW_BASE && int'(addr) < RAM_WORDS)
      return BW'(int'(addr) / 256);
    if (int'(addr) < RAM_WORDS)
      return BW'(WIDE_BANKS);
    return BW'(ARRAY_BANK);
  endfunction

  function automatic logic [LOG2N-1:0] bit_reverse(input logic [LOG2N-1:0] value);
    for (int i = 0; i < LOG2N; i++)
      bit_reverse[i] = value[LOG2N-1-i];
  endfunction

  // Write side
  logic wr_page;
  logic wr_last;
  logic [LOG2N-1:0] wr_addr;
  logic [BW-1:0] wr_bank;
  logic [2*WIDTH-1:0] wr_data;

  assign wr_addr = bit_reverse(wr_pos);
  assign wr_bank = bank_of(wr_addr);
  assign wr_last = wr_valid && wr_pos == LOG2N'(N - 1);
  assign wr_data = {wr_re, wr_im};

  always_ff @(posedge clk)
    if (reset)
      wr_page <= 1'b0;
    else if (wr_last)
      wr_page <= !wr_page;

  // Read side, started by the last write of a page
  logic rd_active;
  logic rd_page;
  logic [LOG2N-1:0] rd_addr;
  logic [BW-1:0] rd_bank;

  assign rd_bank = bank_of(rd_addr);

  always_ff @(posedge clk)
    if (reset)
      rd_active <= 1'b0;
    else if (wr_last) begin
      rd_active <= 1'b1;
      rd_page <= wr_page;
      rd_addr <= '0;
    end else if (rd_active) begin
      rd_addr <= rd_addr + 1'b1;
      if (rd_addr == LOG2N'(N - 1))
        rd_active <= 1'b0;
    end

  // Banks
  logic [2*WIDTH-1:0] bank_data [2][BANKS];

  for (genvar p = 0; p < 2; p++) begin : g_page
    for (genvar k = 0; k < WIDE_BANKS; k++) begin : g_wide
      logic write_here, read_here;
      logic [31:0] rd_out;

      assign write_here = wr_valid && wr_page == p && wr_bank == BW'(k);
      assign read_here = rd_active && rd_page == p && rd_bank == BW'(k);

      fakeram7_256x32 u_ram (
        .clk(clk), .ce_in(write_here || read_here), .we_in(write_here),
        .addr_in(write_here ? wr_addr[7:0] : rd_addr[7:0]),
        .wd_in(32'(wr_data)), .rd_out(rd_out)
      );

      assign bank_data[p][k] = rd_out[2*WIDTH-1:0];
    end

    for (genvar k = 0; k < NARROW_BANKS; k++) begin : g_narrow
      logic write_here, read_here;
      logic [63:0] rd_out;

      assign write_here = wr_valid && wr_page == p && wr_bank == BW'(WIDE_BANKS);
      assign read_here = rd_active && rd_page == p && rd_bank == BW'(WIDE_BANKS);

      // The upper half of the word is not used
      fakeram7_128x64 u_ram (
        .clk(clk), .ce_in(write_here || read_here), .we_in(write_here),
        .addr_in(7'(write_here ? wr_addr - LOG2N'(NARROW_BASE) : rd_addr - LOG2N'(NARROW_BASE))),
        .wd_in(64'(wr_data)), .rd_out(rd_out)
      );

      assign bank_data[p][WIDE_BANKS] = rd_out[2*WIDTH-1:0];
    end
  end

  // Standard-cell arrays at the tail of each page
  logic [AAW-1:0] wr_array_addr, rd_array_addr;

  assign wr_array_addr = AAW'(wr_addr - LOG2N'(RAM_WORDS));
  assign rd_array_addr = AAW'(rd_addr - LOG2N'(RAM_WORDS));

  // The real and imaginary halves take an array each, so that a row carries
  // WIDTH outputs and not twice that. The row's horizontal tracks then hold
  // its outputs on their way to the read mux.
  for (genvar h = 0; h < 2; h++) begin : g_half
    fft_ff_array #(.WORDS(ARRAY_WORDS), .WIDTH(WIDTH)) u_ff_array (
      .clk(clk), .we(wr_valid && !wr_page && wr_bank == BW'(ARRAY_BANK)),
      .waddr(wr_array_addr), .wdata(wr_data[h*WIDTH +: WIDTH]),
      .raddr(rd_array_addr), .rdata(bank_data[0][ARRAY_BANK][h*WIDTH +: WIDTH])
    );

    fft_latch_array #(.WORDS(ARRAY_WORDS), .WIDTH(WIDTH)) u_latch_array (
      .clk(clk), .we(wr_valid && wr_page && wr_bank == BW'(ARRAY_BANK)),
      .waddr(wr_array_addr), .wdata(wr_data[h*WIDTH +: WIDTH]),
      .raddr(rd_array_addr), .rdata(bank_data[1][ARRAY_BANK][h*WIDTH +: WIDTH])
    );
  end

  // Output pipeline: bank read, then select
  logic rd1_valid, rd1_first, rd1_last, rd1_page;
  logic [BW-1:0] rd1_bank;

  always_ff @(posedge clk)
    if (reset) begin
      rd1_valid <= 1'b0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      rd1_valid <= rd_active;
      out_valid <= rd1_valid;
      out_first <= rd1_valid && rd1_first;
      frame_done <= rd1_valid && rd1_last;
    end

  always_ff @(posedge clk) begin
    rd1_first <= rd_addr == '0;
    rd1_last <= rd_addr == LOG2N'(N - 1);
    rd1_page <= rd_page;
    rd1_bank <= rd_bank;
    {out_re, out_im} <= bank_data[rd1_page][rd1_bank];
  end

endmodule

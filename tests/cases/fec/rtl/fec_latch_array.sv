// Latch array, one word a row. A shared row of negative latches holds the
// write data through the high phase, and the addressed word's positive
// latches open behind their clock gate during that phase. A write at edge k
// is seen by the registered read at edge k+1.
module fec_latch_array #(
  parameter int WORDS = 8,
  parameter int WIDTH = 10,
  localparam int AW = $clog2(WORDS)
) (
  input  logic             clk,
  input  logic             we,
  input  logic [AW-1:0]    waddr,
  input  logic [WIDTH-1:0] wdata,
  input  logic [AW-1:0]    raddr,
  output logic [WIDTH-1:0] rdata
);

  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] word_q [WORDS];

  // Write data row, transparent while clk is low
  for (genvar b = 0; b < WIDTH; b++) begin : g_bit
    sg13g2_dllrq_1 u_hold (.D(wdata[b]), .GATE_N(clk), .RESET_B(1'b1), .Q(held[b]));
  end

  // Each half of a word has its own clock gate, since the kit's fanout
  // limit of 8 holds on clock nets too and a word has up to 11 bits.
  localparam int HALF = (WIDTH + 1) / 2;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic       select;
    logic [1:0] gclk;

    assign select = we && waddr == AW'(w);

    for (genvar h = 0; h < 2; h++) begin : g_half
      sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(select), .SCE(1'b0), .GCLK(gclk[h]));
    end

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      sg13g2_dlhq_1 u_store (.D(held[b]), .GATE(gclk[b / HALF]), .Q(word_q[w][b]));
    end
  end

  // Read mux and output register
  always_ff @(posedge clk)
    rdata <= word_q[raddr];

endmodule

// Latch array, one word a row. A shared row of negative latches holds the
// write data through the high phase, and the addressed word's positive
// latches open behind their clock gate during that phase. A write at edge k
// is seen by the registered read at edge k+1, as in the flip-flop array.
module fft_latch_array #(
  parameter int WORDS = 128,
  parameter int WIDTH = 32,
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
    DLLx1_ASAP7_75t_L u_hold (.CLK(clk), .D(wdata[b]), .Q(held[b]));
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic gclk;

    ICGx2_ASAP7_75t_L u_gate (
      .CLK(clk), .ENA(we && waddr == AW'(w)), .SE(1'b0), .GCLK(gclk)
    );

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      DHLx1_ASAP7_75t_L u_store (.CLK(gclk), .D(held[b]), .Q(word_q[w][b]));
    end
  end

  // Read mux and output register
  always_ff @(posedge clk)
    rdata <= word_q[raddr];

endmodule

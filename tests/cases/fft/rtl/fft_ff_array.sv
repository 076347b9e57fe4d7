// Flip-flop array, one word a row, each word behind its own clock gate
module fft_ff_array #(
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

  // Storage flops only have QN, so we store the inverted word
  logic [WIDTH-1:0] wdata_n;
  logic [WIDTH-1:0] word_q [WORDS];

  assign wdata_n = ~wdata;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    logic gclk;

    ICGx2_ASAP7_75t_L u_gate (
      .CLK(clk), .ENA(we && waddr == AW'(w)), .SE(1'b0), .GCLK(gclk)
    );

    for (genvar b = 0; b < WIDTH; b++) begin : g_bit
      DFFHQNx1_ASAP7_75t_L u_store (.CLK(gclk), .D(wdata_n[b]), .QN(word_q[w][b]));
    end
  end

  // Read mux and output register
  always_ff @(posedge clk)
    rdata <= word_q[raddr];

endmodule

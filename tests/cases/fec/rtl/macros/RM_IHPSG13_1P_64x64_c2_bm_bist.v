// Behavioral model of RM_IHPSG13_1P_64x64_c2_bm_bist for simulation only.
// A write replaces the bits that A_BM selects. A read returns the word at the
// edge, and a write with A_REN high returns the word as written. With A_MEN
// low nothing changes. The BIST port and A_DLY are ignored.
/* verilator lint_off UNUSEDSIGNAL */
module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [5:0]  A_ADDR,
  input      [63:0] A_DIN,
  input             A_DLY,
  output reg [63:0] A_DOUT,
  input      [63:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [5:0]  A_BIST_ADDR,
  input      [63:0] A_BIST_DIN,
  input      [63:0] A_BIST_BM
);
/* verilator lint_on UNUSEDSIGNAL */

  reg [63:0] mem [0:63];
  wire [63:0] written = (mem[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always @(posedge A_CLK)
    if (A_MEN) begin
      if (A_WEN)
        mem[A_ADDR] <= written;
      if (A_REN)
        A_DOUT <= A_WEN ? written : mem[A_ADDR];
    end

endmodule

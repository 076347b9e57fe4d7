// Behavioral model of fakeram7_128x64 for simulation only.
// A write replaces the word and leaves rd_out unchanged. A read returns the
// word at the next edge. With ce_in low nothing changes and rd_out holds.
module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0] addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  always @(posedge clk)
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end

endmodule

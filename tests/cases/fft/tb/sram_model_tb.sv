// Unit test of the SRAM models: a second write to an address must replace
// the first, and ce_in low must leave the word and rd_out alone.
`timescale 1ns/1ps

module sram_model_tb;

  logic clk = 0;
  int passed = 0, failed = 0;

  always #0.5ns clk = !clk;

  logic        ce_a = 0, we_a = 0, ce_b = 0, we_b = 0;
  logic [6:0]  addr_a = '0;
  logic [7:0]  addr_b = '0;
  logic [63:0] wd_a = '0, rd_a;
  logic [31:0] wd_b = '0, rd_b;

  fakeram7_128x64 u_ram_a (.clk(clk), .ce_in(ce_a), .we_in(we_a), .addr_in(addr_a), .wd_in(wd_a), .rd_out(rd_a));
  fakeram7_256x32 u_ram_b (.clk(clk), .ce_in(ce_b), .we_in(we_b), .addr_in(addr_b), .wd_in(wd_b), .rd_out(rd_b));

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
    if (got === expected)
      passed++;
    else begin
      failed++;
      $display("ERROR %s: read %h, expected %h", name, got, expected);
    end
  endtask

  task automatic access_a(input logic ce, input logic we, input logic [6:0] addr, input logic [63:0] data);
    @(negedge clk);
    {ce_a, we_a, addr_a, wd_a} = {ce, we, addr, data};
    @(negedge clk);
    ce_a = 0;
  endtask

  task automatic access_b(input logic ce, input logic we, input logic [7:0] addr, input logic [31:0] data);
    @(negedge clk);
    {ce_b, we_b, addr_b, wd_b} = {ce, we, addr, data};
    @(negedge clk);
    ce_b = 0;
  endtask

  initial begin
    // Two different values to one address, the second one read back
    access_a(1, 1, 7'd5, 64'h00ff_00ff_1234_5678);
    access_a(1, 1, 7'd5, 64'hff00_ff00_8765_4321);
    access_a(1, 0, 7'd5, '0);
    check("128x64 second write", rd_a, 64'hff00_ff00_8765_4321);

    // ce_in low: no write, rd_out held
    access_a(0, 1, 7'd5, 64'h1111_1111_1111_1111);
    check("128x64 ce_in low keeps rd_out", rd_a, 64'hff00_ff00_8765_4321);
    access_a(1, 0, 7'd5, '0);
    check("128x64 ce_in low keeps word", rd_a, 64'hff00_ff00_8765_4321);

    access_b(1, 1, 8'd200, 32'h0f0f_1234);
    access_b(1, 1, 8'd200, 32'hf0f0_4321);
    access_b(1, 0, 8'd200, '0);
    check("256x32 second write", 64'(rd_b), 64'hf0f0_4321);

    access_b(0, 1, 8'd200, 32'h2222_2222);
    check("256x32 ce_in low keeps rd_out", 64'(rd_b), 64'hf0f0_4321);
    access_b(1, 0, 8'd200, '0);
    check("256x32 ce_in low keeps word", 64'(rd_b), 64'hf0f0_4321);

    $display("SRAM models: %0d passed, %0d failed", passed, failed);
    $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule

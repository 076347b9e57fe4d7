// Unit test of the RM_IHPSG13_1P_64x64_c2_bm_bist model
`timescale 1ns/1ps

module sram_model_tb;

  logic clk = 0;
  int passed = 0, failed = 0;

  always #5ns clk = !clk;

  logic        men = 0, wen = 0, ren = 0;
  logic [5:0]  addr = '0;
  logic [63:0] din = '0, bm = '1, dout;
  logic        bist_en = 0, bist_men = 0, bist_wen = 0, bist_ren = 0;
  logic [5:0]  bist_addr = '0;
  logic [63:0] bist_din = '0, bist_bm = '0;

  RM_IHPSG13_1P_64x64_c2_bm_bist u_ram (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din),
    .A_DLY(1'b1), .A_DOUT(dout), .A_BM(bm),
    .A_BIST_CLK(clk), .A_BIST_EN(bist_en), .A_BIST_MEN(bist_men), .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren), .A_BIST_ADDR(bist_addr), .A_BIST_DIN(bist_din), .A_BIST_BM(bist_bm)
  );

  task automatic check(input string name, input logic [63:0] got, input logic [63:0] expected);
    if (got === expected)
      passed++;
    else begin
      failed++;
      $display("ERROR %s: A_DOUT %h, expected %h", name, got, expected);
    end
  endtask

  // One cycle of access, then the port idle again
  task automatic access(input logic enable, input logic write, input logic read, input logic [5:0] address,
                        input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    {men, wen, ren, addr, din, bm} = {enable, write, read, address, data, mask};
    @(negedge clk);
    {men, wen, ren} = 3'b000;
    din = 64'($urandom) << 32 | 64'($urandom);
  endtask

  task automatic read(input logic [5:0] address);
    access(1, 0, 1, address, '0, '1);
  endtask

  initial begin
    // Two values to one address, the second read back
    access(1, 1, 0, 6'd5, 64'h0123_4567_89ab_cdef, '1);
    access(1, 1, 0, 6'd5, 64'hfedc_ba98_7654_3210, '1);
    read(6'd5);
    check("second write", dout, 64'hfedc_ba98_7654_3210);

    // Another address is its own word
    access(1, 1, 0, 6'd23, 64'h5555_aaaa_5555_aaaa, '1);
    read(6'd5);
    check("first address kept", dout, 64'hfedc_ba98_7654_3210);
    read(6'd23);
    check("second address", dout, 64'h5555_aaaa_5555_aaaa);

    // Partial A_BM replaces only the selected bits
    access(1, 1, 0, 6'd9, 64'h1111_2222_3333_4444, '1);
    access(1, 1, 0, 6'd9, 64'hffff_ffff_ffff_ffff, 64'h0000_0000_ffff_ffff);
    access(1, 1, 0, 6'd9, 64'h0000_0000_0000_0000, 64'h00f0_0000_0000_0f00);
    read(6'd9);
    check("partial A_BM", dout, 64'h1101_2222_ffff_f0ff);

    // A write with A_REN high returns the written word
    access(1, 1, 1, 6'd12, 64'hdead_beef_0bad_f00d, '1);
    check("write with A_REN", dout, 64'hdead_beef_0bad_f00d);
    read(6'd23);
    check("read after write with A_REN", dout, 64'h5555_aaaa_5555_aaaa);
    read(6'd12);
    check("word of write with A_REN", dout, 64'hdead_beef_0bad_f00d);

    // A_MEN low changes neither the word nor A_DOUT
    access(0, 1, 1, 6'd12, 64'h0f0f_0f0f_0f0f_0f0f, '1);
    check("A_MEN low keeps A_DOUT", dout, 64'hdead_beef_0bad_f00d);
    access(0, 0, 1, 6'd23, '0, '1);
    check("A_MEN low read keeps A_DOUT", dout, 64'hdead_beef_0bad_f00d);
    read(6'd12);
    check("A_MEN low keeps word", dout, 64'hdead_beef_0bad_f00d);

    // BIST inputs are ignored
    {bist_en, bist_men, bist_wen, bist_ren} = 4'b1111;
    bist_addr = 6'd12;
    bist_din = 64'h7777_7777_7777_7777;
    bist_bm = '1;
    access(1, 1, 0, 6'd40, 64'h0000_1111_2222_3333, '1);
    read(6'd12);
    check("BIST inputs ignored, other word", dout, 64'hdead_beef_0bad_f00d);
    read(6'd40);
    check("BIST inputs ignored, written word", dout, 64'h0000_1111_2222_3333);

    $display("SRAM model: %0d passed, %0d failed", passed, failed);
    $display("%s", failed == 0 ? "BENCH PASS" : "BENCH FAIL");
    $finish;
  end

endmodule

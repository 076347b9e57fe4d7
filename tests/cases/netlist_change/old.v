/* Hand-made netlist before the change, written as Yosys writes one */

module tiny(clk, ab, c, d, y, z);
  input clk;
  wire clk;
  input [1:0] ab;
  wire [1:0] ab;
  input c;
  wire c;
  input d;
  wire d;
  output y;
  wire y;
  output z;
  wire z;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire \r_sum.q ;
  wire \r_carry.q ;
  wire \r_out.q ;
  NAND2x1 _10_ (
    .A(ab[0]),
    .B(ab[1]),
    .Y(_00_)
  );
  INVx1 _11_ (
    .A(_00_),
    .Y(_01_)
  );
  XOR2x1 _12_ (
    .A(ab[0]),
    .B(ab[1]),
    .Y(_02_)
  );
  AO21x1 _13_ (
    .A1(_02_),
    .A2(c),
    .B(_01_),
    .Y(_03_)
  );
  XOR2x1 _14_ (
    .A(_02_),
    .B(c),
    .Y(_04_)
  );
  NOR2x1 _15_ (
    .A(\r_sum.q ),
    .B(\r_carry.q ),
    .Y(_05_)
  );
  INVx1 _16_ (
    .A(_05_),
    .Y(_06_)
  );
  AO22x1 _17_ (
    .A1(\r_out.q ),
    .A2(c),
    .B1(d),
    .B2(_09_),
    .Y(_07_)
  );
  BUFx2 _18_ (
    .A(\r_out.q ),
    .Y(_08_)
  );
  DFFHQNx1 \r_sum$_DFF_P_  (
    .CLK(clk),
    .D(_04_),
    .QN(\r_sum.q )
  );
  DFFHQNx1 \r_carry$_DFF_P_  (
    .CLK(clk),
    .D(_03_),
    .QN(\r_carry.q )
  );
  DFFHQNx1 \r_out$_DFFE_PP_  (
    .CLK(clk),
    .D(_07_),
    .QN(\r_out.q )
  );
  DFFHQNx1 \r_flag$_DFF_P_  (
    .CLK(clk),
    .D(_06_),
    .QN(z)
  );
  DFFHQNx1 _19_ (
    .CLK(clk),
    .D(_02_),
    .QN(_09_)
  );
  assign y = _08_;
endmodule

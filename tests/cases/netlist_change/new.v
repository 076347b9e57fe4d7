/* Hand-made netlist after the change: every combinational instance and net
   renamed, statements reordered, inputs of commutative cells swapped, the
   NOR2 on the flag register made a NAND2, and an AND2 added on port y */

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
  wire _50_;
  wire _51_;
  wire _52_;
  wire _53_;
  wire _54_;
  wire _55_;
  wire _56_;
  wire _57_;
  wire _58_;
  wire _59_;
  wire \sum_q ;
  wire \carry_q ;
  wire \out_q ;
  DFFHQNx1 _30_ (
    .CLK(clk),
    .D(_52_),
    .QN(_59_)
  );
  DFFHQNx1 \r_out$_DFF_P_  (
    .CLK(clk),
    .D(_57_),
    .QN(\out_q )
  );
  AO22x1 _31_ (
    .A1(_59_),
    .A2(d),
    .B1(c),
    .B2(\out_q ),
    .Y(_57_)
  );
  XOR2x1 _32_ (
    .A(c),
    .B(_52_),
    .Y(_54_)
  );
  AO21x1 _33_ (
    .A1(c),
    .A2(_52_),
    .B(_51_),
    .Y(_53_)
  );
  XOR2x1 _34_ (
    .A(ab[1]),
    .B(ab[0]),
    .Y(_52_)
  );
  INVx1 _35_ (
    .A(_50_),
    .Y(_51_)
  );
  NAND2x1 _36_ (
    .A(ab[1]),
    .B(ab[0]),
    .Y(_50_)
  );
  NAND2x1 _37_ (
    .A(\carry_q ),
    .B(\sum_q ),
    .Y(_55_)
  );
  INVx1 _38_ (
    .A(_55_),
    .Y(_56_)
  );
  BUFx2 _39_ (
    .A(\out_q ),
    .Y(_58_)
  );
  AND2x2 _40_ (
    .A(_58_),
    .B(d),
    .Y(y)
  );
  DFFHQNx1 \r_flag$_DFF_P_  (
    .CLK(clk),
    .D(_56_),
    .QN(z)
  );
  DFFHQNx1 \r_carry$_DFF_P_  (
    .CLK(clk),
    .D(_53_),
    .QN(\carry_q )
  );
  DFFHQNx1 \r_sum$_DFF_P_  (
    .CLK(clk),
    .D(_54_),
    .QN(\sum_q )
  );
endmodule

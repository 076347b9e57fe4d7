module blk (clk,
    a,
    y);
 input clk;
 input a;
 output y;

 wire n1;
 wire clk0;
 wire gclk;

 t_buf_4 hold1 (.A(n1),
    .X(n2));
 t_buf_1 hold2 (.A(n2),
    .X(n3));
 t_buf_1 input1 (.A(a),
    .X(n1));
 t_buf_4 clkbuf_0_clk (.A(clk),
    .X(clk0));
 t_buf_4 place1 (.A(n3),
    .X(n4));
 t_buf_1 wire2 (.A(n4),
    .X(n5));
 t_buf_1 \u_core.buf_a  (.A(n5),
    .X(n6));
 t_inv_1 _10_ (.A(n6),
    .Y(n7));
 t_inv_1 _11_ (.A(n7),
    .Y(n8));
 t_nand2_1 _12_ (.A(n8),
    .B(n7),
    .Y(n9));
 t_nand2_2 _13_ (.A(n9),
    .B(n8),
    .Y(n10));
 t_dff_1 \q_reg[0]  (.CLK(gclk),
    .D(n10),
    .Q(q0));
 t_dff_1 \q_reg[1]  (.CLK(gclk),
    .D(q0),
    .Q(y));
 t_lat_1 \mem[0]  (.D(q0),
    .G(clk0),
    .Q(m0));
 t_icg_1 gate0 (.CLK(clk0),
    .GATE(n8),
    .GCLK(gclk));
 t_tie_hi tie0 (.H(one));
 t_fill_1 FILLER_0 ();
 t_fill_1 FILLER_1 ();
 t_ant ANTENNA_1 (.A(n9));
 RAM64 u_ram (.CLK(clk0),
    .D(one),
    .Q(r0));
endmodule

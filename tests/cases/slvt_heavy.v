// Half of its standard cells are SLVT, over the 35% limit
module slvt_heavy (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire q;

 BUFx2_ASAP7_75t_R input1 (.A(a),
    .Y(n1));
 BUFx2_ASAP7_75t_R input2 (.A(b),
    .Y(n2));
 NAND2x1_ASAP7_75t_SL _1_ (.A(n1),
    .B(n2),
    .Y(n3));
 INVx1_ASAP7_75t_SL _2_ (.A(n3),
    .Y(n4));
 XOR2x1_ASAP7_75t_SL _3_ (.A(n4),
    .B(n1),
    .Y(n5));
 NOR2x1_ASAP7_75t_L _4_ (.A(n5),
    .B(n2),
    .Y(n6));
 AND2x2_ASAP7_75t_SL _5_ (.A(n6),
    .B(n4),
    .Y(n7));
 DFFHQNx1_ASAP7_75t_SL \q_reg$_DFF_P_  (.CLK(clk),
    .D(n7),
    .QN(q));
 INVx2_ASAP7_75t_R _6_ (.A(q),
    .Y(y));
 TIELOx1_ASAP7_75t_L _7_ (.L());
endmodule

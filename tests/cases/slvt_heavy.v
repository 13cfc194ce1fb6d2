module slvt_heavy (a, b, c, y);
 input a;
 input b;
 input c;
 output y;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;

 INVx1_ASAP7_75t_SL u_inv_a (.A(a),
    .Y(n1));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(n1),
    .B(b),
    .Y(n2));
 INVx1_ASAP7_75t_R u_inv_c (.A(c),
    .Y(n3));
 NOR2xp33_ASAP7_75t_L u_nor (.A(n2),
    .B(n3),
    .Y(n4));
 BUFx2_ASAP7_75t_SL u_buf (.A(n4),
    .Y(n5));
 INVx1_ASAP7_75t_R u_inv_y (.A(n5),
    .Y(n6));
 INVx1_ASAP7_75t_R u_out (.A(n6),
    .Y(y));
endmodule

// Four logic cells, two of them SLVT, beside fill and tap cells that do not count
module slvt_heavy (a, y);
 input a;
 output y;
 wire n1;
 wire n2;
 wire n3;

 INVx1_ASAP7_75t_R u_first (.A(a),
    .Y(n1));
 INVx1_ASAP7_75t_SL u_second (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_SL u_third (.A(n2),
    .Y(n3));
 BUFx2_ASAP7_75t_L u_fourth (.A(n3),
    .Y(y));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
 TAPCELL_ASAP7_75t_R TAP_0 ();
endmodule

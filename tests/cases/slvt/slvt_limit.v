// Seven SLVT cells of twenty (35%), which is the limit and passes, in a
// submodule placed twice beside six LVT cells of the top.
module slvt_part (a, y);
  input a;
  output y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  INVx1_ASAP7_75t_SL i0 (.Y(n0), .A(a));
  INVx1_ASAP7_75t_L i1 (.Y(n1), .A(n0));
  BUFx2_ASAP7_75t_SL i2 (.Y(n2), .A(n1));
  INVx2_ASAP7_75t_L i3 (.Y(n3), .A(n2));
  INVx1_ASAP7_75t_L i4 (.Y(n4), .A(n3));
  BUFx2_ASAP7_75t_L i5 (.Y(n5), .A(n4));
  INVx1_ASAP7_75t_L i6 (.Y(y), .A(n5));
endmodule

module slvt_limit (a, y);
  input a;
  output y;
  wire m0;
  wire m1;
  wire m2;
  wire m3;
  wire m4;
  wire m5;
  wire m6;

  slvt_part u_first (.a(a), .y(m0));
  slvt_part u_second (.a(m0), .y(m1));
  INVx1_ASAP7_75t_SL t0 (.Y(m2), .A(m1));
  INVx1_ASAP7_75t_SL t1 (.Y(m3), .A(m2));
  INVx1_ASAP7_75t_SL t2 (.Y(m4), .A(m3));
  BUFx2_ASAP7_75t_L t3 (.Y(m5), .A(m4));
  BUFx2_ASAP7_75t_L t4 (.Y(m6), .A(m5));
  BUFx2_ASAP7_75t_L t5 (.Y(y), .A(m6));
endmodule

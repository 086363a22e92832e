// Five SLVT cells of nine counted (56%), beside fill, tap and decap cells and
// an SRAM, which are not counted.
module slvt_heavy (clk, a, y);
  input clk;
  input a;
  output y;
  wire n0;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire n7;

  INVx1_ASAP7_75t_SL i0 (.Y(n0), .A(a));
  INVx1_ASAP7_75t_SL i1 (.Y(n1), .A(n0));
  BUFx2_ASAP7_75t_SL i2 (.Y(n2), .A(n1));
  NAND2xp5_ASAP7_75t_SL i3 (.Y(n3), .A(n2), .B(a));
  DFFHQNx1_ASAP7_75t_SL r0 (.QN(n4), .D(n3), .CLK(clk));
  INVx1_ASAP7_75t_L i4 (.Y(n5), .A(n4));
  BUFx2_ASAP7_75t_L i5 (.Y(n6), .A(n5));
  DFFHQNx1_ASAP7_75t_L r1 (.QN(n7), .D(n6), .CLK(clk));
  INVx1_ASAP7_75t_R i6 (.Y(y), .A(n7));
  TAPCELL_ASAP7_75t_L tap0 ();
  TAPCELL_ASAP7_75t_SL tap1 ();
  FILLER_ASAP7_75t_SL fill0 ();
  FILLERxp5_ASAP7_75t_SL fill1 ();
  DECAPx2_ASAP7_75t_SL decap0 ();
  DECAPx10_ASAP7_75t_SL decap1 ();
  fakeram7_64x256 ram0 (.clk(clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(6'd0), .wd_in(256'd0), .rd_out());
endmodule

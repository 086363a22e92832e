// Hand-made stitched scan netlist from kit cells: two copies of a part with
// two chains each, strung from the later phase (scan_clk1) to the earlier one
// (scan_clk0) as the cluster strings its tiles, and one chain of the top's own.
module scan_part (clk, scan_en, scan_in, scan_out, d, q);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input d;
  output q;
  wire f0_qn;
  wire f0_hold;
  wire f1_qn;
  wire g0_qn;
  wire g0_inverted;
  wire g1_qn;

  SDFHx1_ASAP7_75t_L f0 (.QN(f0_qn), .D(d), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  HB1xp67_ASAP7_75t_R hold0 (.Y(f0_hold), .A(f0_qn));
  SDFHx2_ASAP7_75t_SL f1 (.QN(f1_qn), .D(f0_qn), .SE(scan_en), .SI(f0_hold), .CLK(clk));
  BUFx2_ASAP7_75t_L out0 (.Y(scan_out[0]), .A(f1_qn));

  SDFHx1_ASAP7_75t_R g0 (.QN(g0_qn), .D(f1_qn), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  INVx1_ASAP7_75t_L inverter0 (.Y(g0_inverted), .A(g0_qn));
  SDFHx1_ASAP7_75t_L g1 (.QN(g1_qn), .D(g0_qn), .SE(scan_en), .SI(g0_inverted), .CLK(clk));
  BUFx2_ASAP7_75t_L out1 (.Y(scan_out[1]), .A(g1_qn));
  assign q = g1_qn;
endmodule

module scan_case (scan_clk0, scan_clk1, test_mode, scan_en, scan_in, scan_out, d, q);
  input scan_clk0;
  input scan_clk1;
  input test_mode;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input d;
  output q;
  wire [1:0] string_middle;
  wire string1_inverted;
  wire part1_q;
  wire part0_q;
  wire t0_qn;
  wire t1_qn;
  wire t2_qn;

  scan_part u_part1 (.clk(scan_clk1), .scan_en(scan_en), .scan_in(scan_in[1:0]), .scan_out(string_middle), .d(d), .q(part1_q));
  INVx2_ASAP7_75t_SL inverter1 (.Y(string1_inverted), .A(string_middle[1]));
  scan_part u_part0 (.clk(scan_clk0), .scan_en(scan_en), .scan_in({string1_inverted, string_middle[0]}), .scan_out(scan_out[1:0]), .d(part1_q), .q(part0_q));

  SDFHx1_ASAP7_75t_L t0 (.QN(t0_qn), .D(part0_q), .SE(scan_en), .SI(scan_in[2]), .CLK(scan_clk0));
  SDFHx1_ASAP7_75t_L t1 (.QN(t1_qn), .D(part1_q), .SE(scan_en), .SI(t0_qn), .CLK(scan_clk0));
  SDFHx1_ASAP7_75t_SL t2 (.QN(t2_qn), .D(d), .SE(scan_en), .SI(t1_qn), .CLK(scan_clk0));
  BUFx2_ASAP7_75t_L out2 (.Y(scan_out[2]), .A(t2_qn));
  assign q = t2_qn;
endmodule

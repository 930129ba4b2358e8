module pbch_top (clk, a, b, en, scan_en, scan_in, scan_out, y);
  input clk;
  input [1:0] a;
  input b;
  input en;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output y;
  wire gclk, d0, d1, q0n, q1n;
  ICGx1_ASAP7_75t_L \u_gate.u_icg  (.CLK(clk), .ENA(en), .GCLK(gclk), .SE(scan_en));
  XOR2x2_ASAP7_75t_R _1_ (.A(a[0]), .B(a[1]), .Y(d0));
  NAND2x1_ASAP7_75t_R _2_ (.A(q0n), .B(b), .Y(d1));
  DFFHQNx1_ASAP7_75t_L \r0$_DFFE_PP_  (.CLK(gclk), .D(d0), .QN(q0n));
  DFFHQNx1_ASAP7_75t_L \r1$_DFF_P_  (.CLK(clk), .D(d1), .QN(q1n));
  INVx1_ASAP7_75t_R _3_ (.A(q1n), .Y(y));
  TIELOx1_ASAP7_75t_R _4_ (.L(scan_out[0]));
endmodule

module pbch_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire n0;
  wire n1;
  wire n2;

  DFFHQNx1_ASAP7_75t_R \u_dec.cand_metric[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(n0));
  DFFHQNx1_ASAP7_75t_R \u_dec.metric[0][0]$_DFFE_PP_  (.CLK(clk), .D(n0), .QN(n1));
  DFFHQNx1_ASAP7_75t_R \u_dec.u_sort.beats_q[0]$_DFF_P_  (.CLK(clk), .D(n1), .QN(n2));
  DFFHQNx1_ASAP7_75t_R \u_dec.penalty_add$_SDFF_PN0_  (.CLK(clk), .D(n2), .QN(q));
endmodule

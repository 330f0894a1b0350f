module small (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  BUFx2_ASAP7_75t_R hold1 (.A(d),
    .Y(n1));
  BUFx4_ASAP7_75t_R hold2 (.A(n1),
    .Y(n2));
  HB1xp67_ASAP7_75t_R \hold3  (.A(n2),
    .Y(n3));
  BUFx2_ASAP7_75t_R input1 (.A(n3),
    .Y(n4));
  DFFHQNx1_ASAP7_75t_L \u_core.flop$_DFF_P_  (.CLK(clk),
    .D(n4),
    .QN(q));
endmodule

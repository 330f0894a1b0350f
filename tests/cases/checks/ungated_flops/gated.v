// Two units, one register behind a clock gate and two on the port's tree
module gated_case (clk, enable, d, q);
  input clk;
  input enable;
  input [1:0] d;
  output [2:0] q;
  wire clk_buffered;
  wire gated_clk;

  BUFx4_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_buffered));
  ICGx1_ASAP7_75t_L \u_unit.u_gate.u_icg  (.GCLK(gated_clk), .CLK(clk_buffered), .ENA(enable), .SE(1'b0));
  DFFHQNx1_ASAP7_75t_L \u_unit.data[0]$_DFF_P_  (.QN(q[0]), .CLK(gated_clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_L \u_unit.flag$_SDFF_PP0_  (.QN(q[1]), .CLK(clk_buffered), .D(d[1]));
  DFFHQNx1_ASAP7_75t_L \u_other.stage1$_DFF_P_  (.QN(q[2]), .CLK(clk), .D(d[0]));
endmodule

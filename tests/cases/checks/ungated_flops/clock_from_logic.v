// Register clocked by a logic gate instead of a clock gate
module clock_from_logic_case (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire anded_clk;

  AND2x2_ASAP7_75t_L clock_and (.A(clk), .B(enable), .Y(anded_clk));
  DFFHQNx1_ASAP7_75t_L \u_unit.data$_DFF_P_  (.QN(q), .CLK(anded_clk), .D(d));
endmodule

// Netlist with three SLVT cells of eight
module slvt_case (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;

  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire [27:0] rd;

  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g2 (.A(n1), .Y(n2));
  XOR2xp5_ASAP7_75t_SL g3 (.A(n2), .B(a), .Y(n3));
  NOR2xp33_ASAP7_75t_L g4 (.A(n3), .B(b), .Y(n4));
  BUFx2_ASAP7_75t_L g5 (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_L \state_reg[0] (.CLK(clk), .D(n5), .QN(y));
  TIELOx1_ASAP7_75t_R tie (.L());
  INVx1_ASAP7_75t_R spare (.A(a), .Y());
  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  fakeram7_64x28 memory (.clk(clk), .ce_in(a), .we_in(b), .addr_in({a, a, a, a, a, a}), .wd_in({28{b}}), .rd_out(rd));
endmodule

// Netlist with a statement that is not Verilog
module unparsed_case (a, y);
  input a;
  output y;

  INVx1_ASAP7_75t_L g1 (.A(a), .Y(y));
  this line is not a netlist statement;
endmodule

// Clock case with an unbuffered clock net
module clock_case (clk, d, q);
  input clk;
  input d;
  output q;

  wire [24:0] chain;
  wire [27:0] rd;

  assign chain[0] = d;
  assign q = chain[24];

  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(chain[0]), .QN(chain[1]));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(chain[1]), .QN(chain[2]));
  DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(chain[2]), .QN(chain[3]));
  DFFHQNx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(chain[3]), .QN(chain[4]));
  DFFHQNx1_ASAP7_75t_R flop_4 (.CLK(clk), .D(chain[4]), .QN(chain[5]));
  DFFHQNx1_ASAP7_75t_R flop_5 (.CLK(clk), .D(chain[5]), .QN(chain[6]));
  DFFHQNx1_ASAP7_75t_R flop_6 (.CLK(clk), .D(chain[6]), .QN(chain[7]));
  DFFHQNx1_ASAP7_75t_R flop_7 (.CLK(clk), .D(chain[7]), .QN(chain[8]));
  DFFHQNx1_ASAP7_75t_R flop_8 (.CLK(clk), .D(chain[8]), .QN(chain[9]));
  DFFHQNx1_ASAP7_75t_R flop_9 (.CLK(clk), .D(chain[9]), .QN(chain[10]));
  DFFHQNx1_ASAP7_75t_R flop_10 (.CLK(clk), .D(chain[10]), .QN(chain[11]));
  DFFHQNx1_ASAP7_75t_R flop_11 (.CLK(clk), .D(chain[11]), .QN(chain[12]));
  DFFHQNx1_ASAP7_75t_R flop_12 (.CLK(clk), .D(chain[12]), .QN(chain[13]));
  DFFHQNx1_ASAP7_75t_R flop_13 (.CLK(clk), .D(chain[13]), .QN(chain[14]));
  DFFHQNx1_ASAP7_75t_R flop_14 (.CLK(clk), .D(chain[14]), .QN(chain[15]));
  DFFHQNx1_ASAP7_75t_R flop_15 (.CLK(clk), .D(chain[15]), .QN(chain[16]));
  DFFHQNx1_ASAP7_75t_R flop_16 (.CLK(clk), .D(chain[16]), .QN(chain[17]));
  DFFHQNx1_ASAP7_75t_R flop_17 (.CLK(clk), .D(chain[17]), .QN(chain[18]));
  DFFHQNx1_ASAP7_75t_R flop_18 (.CLK(clk), .D(chain[18]), .QN(chain[19]));
  DFFHQNx1_ASAP7_75t_R flop_19 (.CLK(clk), .D(chain[19]), .QN(chain[20]));
  DFFHQNx1_ASAP7_75t_R flop_20 (.CLK(clk), .D(chain[20]), .QN(chain[21]));
  DFFHQNx1_ASAP7_75t_R flop_21 (.CLK(clk), .D(chain[21]), .QN(chain[22]));
  DFFHQNx1_ASAP7_75t_R flop_22 (.CLK(clk), .D(chain[22]), .QN(chain[23]));
  DFFHQNx1_ASAP7_75t_R flop_23 (.CLK(clk), .D(chain[23]), .QN(chain[24]));

  fakeram7_64x28 memory (.clk(clk), .ce_in(d), .we_in(d), .addr_in({d, d, d, d, d, d}), .wd_in({d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d, d}), .rd_out(rd));

endmodule

// Netlist whose offset valid register has no reset
module aqe (clk, rst_n, ring_clk, ring_rst_n,
  pix_src_tdata, pix_src_tvalid, pix_src_tready, pix_src_tlast, pix_src_tuser,
  pix_flt_tdata, pix_flt_tvalid, pix_flt_tready, pix_flt_tlast, pix_flt_tuser,
  qp_tdata, qp_tvalid, qp_tready, qp_tlast,
  ring_in_data, ring_in_frame, ring_out_data, ring_out_frame,
  scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input ring_clk;
  input ring_rst_n;
  input [159:0] pix_src_tdata;
  input pix_src_tvalid;
  output pix_src_tready;
  input pix_src_tlast;
  input pix_src_tuser;
  input [159:0] pix_flt_tdata;
  input pix_flt_tvalid;
  output pix_flt_tready;
  input pix_flt_tlast;
  input pix_flt_tuser;
  output [31:0] qp_tdata;
  output qp_tvalid;
  input qp_tready;
  output qp_tlast;
  input [7:0] ring_in_data;
  input ring_in_frame;
  output [7:0] ring_out_data;
  output ring_out_frame;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire low;
  wire stage1_n;
  wire stage1;
  wire core_reset;
  wire valid_n;
  wire valid;
  wire run;

  TIELOx1_ASAP7_75t_L tie (.L(low));
  DFFHQNx1_ASAP7_75t_L sync_stage1 (.CLK(clk), .D(rst_n), .QN(stage1_n));
  INVx1_ASAP7_75t_L sync_invert (.A(stage1_n), .Y(stage1));
  DFFHQNx1_ASAP7_75t_L sync_stage2 (.CLK(clk), .D(stage1), .QN(core_reset));
  INVx1_ASAP7_75t_SL run_invert (.A(core_reset), .Y(run));
  DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(clk), .D(valid), .QN(valid_n));
  INVx1_ASAP7_75t_L valid_invert (.A(valid_n), .Y(valid));
  AND2x2_ASAP7_75t_L valid_gate (.A(valid), .B(run), .Y(qp_tvalid));

  assign pix_src_tready = low;
  assign pix_flt_tready = low;
  assign qp_tlast = low;
  assign qp_tdata = {32{low}};
  assign ring_out_frame = low;
  assign ring_out_data = {8{low}};
  assign scan_out = {16{low}};
endmodule

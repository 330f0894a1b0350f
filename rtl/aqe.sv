// Bauru-AQE top level
module aqe
  import aqe_pkg::*;
#(
  parameter int C = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [159:0] pix_src_tdata,
  input  logic         pix_src_tvalid,
  output logic         pix_src_tready,
  input  logic         pix_src_tlast,
  input  logic         pix_src_tuser,

  input  logic [159:0] pix_flt_tdata,
  input  logic         pix_flt_tvalid,
  output logic         pix_flt_tready,
  input  logic         pix_flt_tlast,
  input  logic         pix_flt_tuser,

  output logic [31:0]  qp_tdata,
  output logic         qp_tvalid,
  input  logic         qp_tready,
  output logic         qp_tlast,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Resets, each synchronized into every domain that it clears
  logic core_reset;
  logic ring_reset;
  logic ring_reset_core;
  logic core_reset_ring;

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .reset    (core_reset)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .reset    (ring_reset)
  );

  reset_sync u_ring_reset_core_sync (
    .clk      (clk),
    .rst_n_in (ring_rst_n),
    .reset    (ring_reset_core)
  );

  reset_sync u_core_reset_ring_sync (
    .clk      (ring_clk),
    .rst_n_in (rst_n),
    .reset    (core_reset_ring)
  );

  // Register ring
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_write;
  logic        reg_commit;
  logic [31:0] reg_rdata;
  logic        xfer_busy;
  logic        pub_new;
  cfg_t        pub_cfg;
  logic [31:0] status_word;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .reset          (ring_reset),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_write      (reg_write),
    .reg_commit     (reg_commit),
    .reg_rdata      (reg_rdata)
  );

  reg_file u_reg_file (
    .clk         (ring_clk),
    .reset       (ring_reset),
    .scan_en     (scan_en),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_write   (reg_write),
    .reg_commit  (reg_commit),
    .reg_rdata   (reg_rdata),
    .xfer_busy   (xfer_busy),
    .pub_new     (pub_new),
    .pub_cfg     (pub_cfg),
    .status_word (status_word)
  );

  // Register and status crossing
  cfg_t        cfg_shadow;
  logic        cfg_valid;
  logic [15:0] frame_count;
  logic [15:0] err_count;

  cfg_sync u_cfg_sync (
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .scan_en         (scan_en),
    .pub_cfg         (pub_cfg),
    .pub_new         (pub_new),
    .xfer_busy       (xfer_busy),
    .status_word     (status_word),
    .cfg_shadow      (cfg_shadow),
    .cfg_valid       (cfg_valid),
    .frame_count     (frame_count),
    .err_count       (err_count)
  );

  // Pixel ports, join and frame counters
  logic         grp_valid;
  logic [159:0] grp_src;
  logic [159:0] grp_flt;
  grp_tag_t     grp_tag;
  frame_cfg_t   frame_cfg;
  logic         qp_block_done;
  logic         qp_frame_done;

  pixel_in #(
    .C (C)
  ) u_pixel_in (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .pix_src_tdata  (pix_src_tdata),
    .pix_src_tvalid (pix_src_tvalid),
    .pix_src_tready (pix_src_tready),
    .pix_src_tlast  (pix_src_tlast),
    .pix_src_tuser  (pix_src_tuser),
    .pix_flt_tdata  (pix_flt_tdata),
    .pix_flt_tvalid (pix_flt_tvalid),
    .pix_flt_tready (pix_flt_tready),
    .pix_flt_tlast  (pix_flt_tlast),
    .pix_flt_tuser  (pix_flt_tuser),
    .cfg_shadow     (cfg_shadow),
    .cfg_valid      (cfg_valid),
    .qp_block_done  (qp_block_done),
    .qp_frame_done  (qp_frame_done),
    .grp_valid      (grp_valid),
    .grp_src        (grp_src),
    .grp_flt        (grp_flt),
    .grp_tag        (grp_tag),
    .frame_cfg      (frame_cfg),
    .err_count      (err_count)
  );

  // Group sums
  logic        sum_valid;
  logic [99:0] sum_data;
  grp_tag_t    sum_tag;

  stat_array #(
    .C (C)
  ) u_stat_array (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .grp_valid (grp_valid),
    .grp_src   (grp_src),
    .grp_flt   (grp_flt),
    .grp_tag   (grp_tag),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .sum_tag   (sum_tag)
  );

  // Previous stripe's sums, aligned with sum_valid
  logic [99:0] up_data;

  line_buffer #(
    .C (C)
  ) u_line_buffer (
    .clk      (clk),
    .reset    (core_reset),
    .scan_en  (scan_en),
    .rd_valid (grp_valid),
    .rd_tag   (grp_tag),
    .wr_valid (sum_valid),
    .wr_tag   (sum_tag),
    .wr_data  (sum_data),
    .up_data  (up_data)
  );

  // Window scores, one slot a group
  logic        sc_valid;
  logic        sc_window;
  logic [11:0] sc_score;
  grp_tag_t    sc_tag;

  window_unit u_window_unit (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .sum_valid (sum_valid),
    .sum_data  (sum_data),
    .sum_tag   (sum_tag),
    .up_data   (up_data),
    .frame_cfg (frame_cfg),
    .sc_valid  (sc_valid),
    .sc_window (sc_window),
    .sc_score  (sc_score),
    .sc_tag    (sc_tag)
  );

  // Block weights and the weight map's writes
  logic        frm_start;
  frame_cfg_t  frm_cfg;
  logic        wm_wr_valid;
  logic        wm_wr_buf;
  logic [11:0] wm_wr_addr;
  logic [38:0] wm_wr_data;
  logic [38:0] pack_data;
  logic        frm_done;
  logic [26:0] frm_wsum;

  block_stage u_block_stage (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .sc_valid    (sc_valid),
    .sc_window   (sc_window),
    .sc_score    (sc_score),
    .sc_tag      (sc_tag),
    .frame_cfg   (frame_cfg),
    .frm_start   (frm_start),
    .frm_cfg     (frm_cfg),
    .wm_wr_valid (wm_wr_valid),
    .wm_wr_buf   (wm_wr_buf),
    .wm_wr_addr  (wm_wr_addr),
    .wm_wr_data  (wm_wr_data),
    .pack_data   (pack_data),
    .frm_done    (frm_done),
    .frm_wsum    (frm_wsum)
  );

  // Weight map and offset stream
  readout u_readout (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .frm_start     (frm_start),
    .frm_cfg       (frm_cfg),
    .wm_wr_valid   (wm_wr_valid),
    .wm_wr_buf     (wm_wr_buf),
    .wm_wr_addr    (wm_wr_addr),
    .wm_wr_data    (wm_wr_data),
    .pack_data     (pack_data),
    .frm_done      (frm_done),
    .frm_wsum      (frm_wsum),
    .qp_tdata      (qp_tdata),
    .qp_tvalid     (qp_tvalid),
    .qp_tready     (qp_tready),
    .qp_tlast      (qp_tlast),
    .qp_block_done (qp_block_done),
    .qp_frame_done (qp_frame_done),
    .frame_count   (frame_count)
  );

endmodule

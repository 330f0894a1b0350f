// Pixel ports and group join
module pixel_in
  import aqe_pkg::*;
#(
  parameter int C = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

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

  input  cfg_t         cfg_shadow,
  input  logic         cfg_valid,
  input  logic         qp_block_done,
  input  logic         qp_frame_done,

  output logic         grp_valid,
  output logic [159:0] grp_src,
  output logic [159:0] grp_flt,
  output grp_tag_t     grp_tag,
  output frame_cfg_t   frame_cfg,
  output logic [15:0]  err_count
);

  localparam int PASSES = 4 / C;

  typedef struct packed {
    logic         user;
    logic         last;
    logic [159:0] data;
  } beat_t;

  // Port beats, source first
  beat_t beat_in [2];
  logic  valid_in [2];
  logic  ready [2];
  logic  port_ready [2];

  assign beat_in[0] = '{user: pix_src_tuser, last: pix_src_tlast, data: pix_src_tdata};
  assign beat_in[1] = '{user: pix_flt_tuser, last: pix_flt_tlast, data: pix_flt_tdata};
  assign valid_in[0] = pix_src_tvalid;
  assign valid_in[1] = pix_flt_tvalid;

  // Drop tready in the cycle the synchronized reset rises, so that no
  // transfer completes from the third edge after rst_n falls.
  assign port_ready[0] = ready[0] & ~reset;
  assign port_ready[1] = ready[1] & ~reset;
  assign pix_src_tready = port_ready[0];
  assign pix_flt_tready = port_ready[1];

  // Clamped register set
  logic [10:0] even_width;
  cfg_t        clamped_cfg;

  assign even_width = {cfg_shadow.width[10:1], 1'b0};

  always_comb begin
    clamped_cfg = cfg_shadow;
    if (even_width < 11'd16)
      clamped_cfg.width = 11'd16;
    else if (even_width > 11'd1024)
      clamped_cfg.width = 11'd1024;
    else
      clamped_cfg.width = even_width;

    if (cfg_shadow.height < 10'd2)
      clamped_cfg.height = 10'd2;
    else if (cfg_shadow.height > 10'd576)
      clamped_cfg.height = 10'd576;
  end

  // Set, group count and block count that the next frame will take. The
  // set is one cycle old and the counts two, so that the hold-off and the
  // frame registers always see one set; a size change blocks starts until
  // the counts have followed it.
  cfg_t        prepared_cfg;
  logic        prepared_valid;
  logic [19:0] prepared_groups;
  logic [13:0] prepared_blocks;
  logic        size_changed;
  logic        size_changed_late;

  assign size_changed = (clamped_cfg.width != prepared_cfg.width)
                      | (clamped_cfg.height != prepared_cfg.height);

  always_ff @(posedge clk) begin
    if (reset) begin
      prepared_valid <= 1'b0;
      prepared_groups <= '0;
      prepared_blocks <= '0;
      prepared_cfg <= '0;
      size_changed_late <= 1'b1;
    end else begin
      prepared_valid <= cfg_valid;
      prepared_cfg <= clamped_cfg;
      prepared_groups <= prepared_cfg.width * prepared_cfg.height;
      prepared_blocks <= 8'((prepared_cfg.width + 11'd7) >> 3) * 7'((prepared_cfg.height + 10'd7) >> 3);
      size_changed_late <= size_changed;
    end
  end

  // Skid buffers
  beat_t      slot_beat [2][2];
  beat_t      head [2];
  logic       head_valid [2];
  logic [1:0] count [2];
  logic [1:0] count_next [2];
  logic       write_slot [2];
  logic       read_slot [2];
  logic       push [2];
  logic       pop [2];
  logic       drop [2];
  logic       join_group;
  logic       accept_next;
  logic       hold [2];
  logic       start_frame;

  for (genvar port = 0; port < 2; port++) begin : g_port
    assign push[port] = valid_in[port] & port_ready[port];
    assign pop[port] = (join_group & ~hold[port]) | drop[port];
    assign head[port] = slot_beat[port][read_slot[port]];
    assign head_valid[port] = count[port] != 2'd0;
    assign count_next[port] = count[port] + {1'b0, push[port]} - {1'b0, pop[port]};

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic  slot_clk;
      beat_t stored;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (push[port] & (write_slot[port] == 1'(slot)) | reset),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= beat_in[port];
      end

      assign slot_beat[port][slot] = stored;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        count[port] <= '0;
        write_slot[port] <= 1'b0;
        read_slot[port] <= 1'b0;
        ready[port] <= 1'b0;
      end else begin
        count[port] <= count_next[port];
        write_slot[port] <= write_slot[port] ^ push[port];
        read_slot[port] <= read_slot[port] ^ pop[port];
        ready[port] <= (count_next[port] != 2'd2) & accept_next;
      end
    end
  end

  // Frame position
  logic        in_frame;
  logic [9:0]  stripe;
  logic [9:0]  column;
  logic [9:0]  last_column_index;
  logic [9:0]  last_stripe_index;
  logic        last_column;
  logic        last_stripe;
  logic        frame_end;

  assign last_column = in_frame & (column == last_column_index);
  assign last_stripe = in_frame & (stripe == last_stripe_index);

  // Hold-off
  logic [1:0]  frames_open;
  logic [14:0] blocks_unread;
  logic        blocks_pending;
  logic        start_allowed;
  logic        start_allowed_next;

  // Register the decision to keep the compare off the tready path. It lags
  // by a cycle, which only delays a start: a frame that has just started
  // holds in_frame, and a count that changed in the last cycle blocks it.
  assign start_allowed_next = prepared_valid
                            & cfg_valid
                            & (frames_open <= 2'd1)
                            & ({5'd0, blocks_unread} <= prepared_groups)
                            & ~blocks_pending
                            & ~start_frame
                            & ~size_changed
                            & ~size_changed_late;

  always_ff @(posedge clk) begin
    if (reset) begin
      start_allowed <= 1'b0;
    end else begin
      start_allowed <= start_allowed_next;
    end
  end

  // Join and drop
  logic [1:0] pace;
  logic       pace_done;
  logic       expected_last;
  logic       flag_error;

  assign pace_done = pace == 2'd0;

  assign start_frame = ~in_frame & start_allowed & pace_done
                     & head_valid[0] & head[0].user
                     & head_valid[1] & head[1].user;

  assign join_group = start_frame
                    | (in_frame & pace_done & head_valid[0] & head_valid[1]);

  // Inside a frame, a port that shows tuser while the other does not has
  // run ahead by a lost beat. Hold its beat and use it as the pair's data,
  // so the frame ends on count and the next one starts aligned.
  assign hold[0] = in_frame & head[0].user & ~head[1].user;
  assign hold[1] = in_frame & head[1].user & ~head[0].user;

  assign drop[0] = ~in_frame & start_allowed & head_valid[0] & ~head[0].user;
  assign drop[1] = ~in_frame & start_allowed & head_valid[1] & ~head[1].user;

  assign expected_last = last_column;
  assign flag_error = join_group
                    & ((head[0].user ^ start_frame)
                    | (head[1].user ^ start_frame)
                    | (head[0].last ^ expected_last)
                    | (head[1].last ^ expected_last));

  assign frame_end = join_group & last_column & last_stripe;

  // Accept beats only inside a frame or while a start is allowed
  assign accept_next = cfg_valid & (start_frame | (in_frame & ~frame_end) | start_allowed);

  // Counters
  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      stripe <= '0;
      column <= '0;
      pace <= '0;
    end else begin
      if (join_group) begin
        pace <= 2'(PASSES - 1);
      end else if (!pace_done) begin
        pace <= pace - 2'd1;
      end

      if (start_frame) begin
        in_frame <= 1'b1;
      end else if (frame_end) begin
        in_frame <= 1'b0;
      end

      if (join_group) begin
        if (last_column) begin
          column <= '0;
          if (last_stripe) begin
            stripe <= '0;
          end else begin
            stripe <= stripe + 10'd1;
          end
        end else begin
          column <= column + 10'd1;
        end
      end
    end
  end

  // Hold-off counts
  always_ff @(posedge clk) begin
    if (reset) begin
      frames_open <= '0;
      blocks_unread <= '0;
      blocks_pending <= 1'b0;
    end else begin
      frames_open <= frames_open + {1'b0, start_frame} - {1'b0, qp_frame_done};
      blocks_pending <= start_frame;
      blocks_unread <= blocks_unread
                     + (blocks_pending ? {1'b0, prepared_blocks} : 15'd0)
                     - {14'd0, qp_block_done};
    end
  end

  // Error count
  always_ff @(posedge clk) begin
    if (reset) begin
      err_count <= '0;
    end else begin
      err_count <= err_count + {15'd0, drop[0]} + {15'd0, drop[1]} + {15'd0, flag_error};
    end
  end

  // Frame registers
  logic        frame_clk;
  logic [10:0] frame_number;

  clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (start_frame | reset),
    .test_enable (scan_en),
    .gclk        (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (reset) begin
      frame_cfg <= '0;
      frame_number <= '0;
      last_column_index <= '0;
      last_stripe_index <= '0;
    end else begin
      frame_cfg.regs <= prepared_cfg;
      frame_cfg.number <= frame_number;
      frame_number <= frame_number + 11'd1;
      last_column_index <= 10'(prepared_cfg.width - 11'd1);
      last_stripe_index <= prepared_cfg.height - 10'd1;
    end
  end

  // Group register
  logic group_clk;

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (join_group | reset),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      grp_valid <= 1'b0;
    end else begin
      grp_valid <= join_group;
    end
  end

  // Below C = 4 the data holds for the PASSES cycles that stat_array reads it
  always_ff @(posedge group_clk) begin
    grp_src <= head[0].data;
    grp_flt <= head[1].data;
    if (reset) begin
      grp_tag <= '0;
    end else begin
      grp_tag.frame_start <= start_frame;
      grp_tag.s <= stripe;
      grp_tag.g <= column;
      grp_tag.last_col <= last_column;
      grp_tag.last_stripe <= last_stripe;
    end
  end

endmodule

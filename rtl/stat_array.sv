// Group statistics array
module stat_array
  import aqe_pkg::*;
#(
  parameter int C = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         grp_valid,
  input  logic [159:0] grp_src,
  input  logic [159:0] grp_flt,
  input  grp_tag_t     grp_tag,
  output logic         sum_valid,
  output logic [99:0]  sum_data,
  output grp_tag_t     sum_tag
);

  localparam int PASSES = 4 / C;
  localparam int PIXELS = 4 * C;

  // Column passes
  logic [1:0] pass;
  logic [1:0] pass_index;
  logic       pass_valid;

  assign pass_valid = grp_valid | (pass != 2'd0);
  assign pass_index = (PASSES == 1) ? 2'd0 : pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      pass <= '0;
    end else if (pass_valid) begin
      if (pass_index == 2'(PASSES - 1)) begin
        pass <= '0;
      end else begin
        pass <= pass_index + 2'd1;
      end
    end
  end

  // Pick the pass's pixels, C columns of four
  logic [9:0] pixel_x [PIXELS];
  logic [9:0] pixel_y [PIXELS];

  always_comb begin
    for (int p = 0; p < PIXELS; p++) begin
      pixel_x[p] = grp_src[40 * C * pass_index + 10 * p +: 10];
      pixel_y[p] = grp_flt[40 * C * pass_index + 10 * p +: 10];
    end
  end

  // Valid bits
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;
  logic stage1_first;
  logic stage1_last;
  logic stage2_first;
  logic stage2_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= pass_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid & stage2_last;
    end
  end

  // Stage 1: products and pixel sums
  logic        stage1_clk;
  logic [19:0] stage1_square_x [PIXELS];
  logic [19:0] stage1_square_y [PIXELS];
  logic [19:0] stage1_product_xy [PIXELS];
  logic [11:0] stage1_sum_x [C];
  logic [11:0] stage1_sum_y [C];
  grp_tag_t    stage1_tag;
  logic [11:0] pass_sum_x [C];
  logic [11:0] pass_sum_y [C];

  // Sum each column's pixels here and the columns in stage 2, as the
  // products are, so that no stage adds sixteen pixels at once
  always_comb begin
    for (int c = 0; c < C; c++) begin
      pass_sum_x[c] = '0;
      pass_sum_y[c] = '0;
      for (int r = 0; r < 4; r++) begin
        pass_sum_x[c] = pass_sum_x[c] + 12'(pixel_x[4 * c + r]);
        pass_sum_y[c] = pass_sum_y[c] + 12'(pixel_y[4 * c + r]);
      end
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (pass_valid | reset),
    .test_enable (scan_en),
    .gclk        (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    for (int p = 0; p < PIXELS; p++) begin
      stage1_square_x[p] <= pixel_x[p] * pixel_x[p];
      stage1_square_y[p] <= pixel_y[p] * pixel_y[p];
      stage1_product_xy[p] <= pixel_x[p] * pixel_y[p];
    end
    for (int c = 0; c < C; c++) begin
      stage1_sum_x[c] <= pass_sum_x[c];
      stage1_sum_y[c] <= pass_sum_y[c];
    end
    stage1_first <= pass_index == 2'd0;
    stage1_last <= pass_index == 2'(PASSES - 1);
    if (reset) begin
      stage1_tag <= '0;
    end else if (pass_index == 2'd0) begin
      stage1_tag <= grp_tag;
    end
  end

  // Stage 2: column sums of the products
  logic        stage2_clk;
  logic [21:0] stage2_sum_xx [C];
  logic [21:0] stage2_sum_yy [C];
  logic [21:0] stage2_sum_xy [C];
  logic [13:0] stage2_sum_x;
  logic [13:0] stage2_sum_y;
  grp_tag_t    stage2_tag;
  logic [21:0] column_xx [C];
  logic [21:0] column_yy [C];
  logic [13:0] pass_total_x;
  logic [13:0] pass_total_y;
  logic [21:0] column_xy [C];

  always_comb begin
    pass_total_x = '0;
    pass_total_y = '0;
    for (int c = 0; c < C; c++) begin
      pass_total_x = pass_total_x + 14'(stage1_sum_x[c]);
      pass_total_y = pass_total_y + 14'(stage1_sum_y[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < C; c++) begin
      column_xx[c] = '0;
      column_yy[c] = '0;
      column_xy[c] = '0;
      for (int r = 0; r < 4; r++) begin
        column_xx[c] = column_xx[c] + 22'(stage1_square_x[4 * c + r]);
        column_yy[c] = column_yy[c] + 22'(stage1_square_y[4 * c + r]);
        column_xy[c] = column_xy[c] + 22'(stage1_product_xy[4 * c + r]);
      end
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | reset),
    .test_enable (scan_en),
    .gclk        (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    for (int c = 0; c < C; c++) begin
      stage2_sum_xx[c] <= column_xx[c];
      stage2_sum_yy[c] <= column_yy[c];
      stage2_sum_xy[c] <= column_xy[c];
    end
    stage2_sum_x <= pass_total_x;
    stage2_sum_y <= pass_total_y;
    stage2_first <= stage1_first;
    stage2_last <= stage1_last;
    if (reset) begin
      stage2_tag <= '0;
    end else begin
      stage2_tag <= stage1_tag;
    end
  end

  // Stage 3: group sums, accumulated over the passes below C = 4
  logic        stage3_clk;
  logic [13:0] stage3_sum_x;
  logic [13:0] stage3_sum_y;
  logic [23:0] stage3_sum_xx;
  logic [23:0] stage3_sum_yy;
  logic [23:0] stage3_sum_xy;
  logic [23:0] total_xx;
  logic [23:0] total_yy;
  logic [23:0] total_xy;

  always_comb begin
    total_xx = stage2_first ? 24'd0 : stage3_sum_xx;
    total_yy = stage2_first ? 24'd0 : stage3_sum_yy;
    total_xy = stage2_first ? 24'd0 : stage3_sum_xy;
    for (int c = 0; c < C; c++) begin
      total_xx = total_xx + 24'(stage2_sum_xx[c]);
      total_yy = total_yy + 24'(stage2_sum_yy[c]);
      total_xy = total_xy + 24'(stage2_sum_xy[c]);
    end
  end

  clock_gate u_stage3_gate (
    .clk         (clk),
    .enable      (stage2_valid | reset),
    .test_enable (scan_en),
    .gclk        (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_sum_x <= (stage2_first ? 14'd0 : stage3_sum_x) + stage2_sum_x;
    stage3_sum_y <= (stage2_first ? 14'd0 : stage3_sum_y) + stage2_sum_y;
    stage3_sum_xx <= total_xx;
    stage3_sum_yy <= total_yy;
    stage3_sum_xy <= total_xy;
    if (reset) begin
      sum_tag <= '0;
    end else begin
      sum_tag <= stage2_tag;
    end
  end

  assign sum_valid = stage3_valid;
  assign sum_data = {stage3_sum_xy, stage3_sum_yy, stage3_sum_xx, stage3_sum_y, stage3_sum_x};

endmodule

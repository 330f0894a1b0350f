// Line buffer of group sums
module line_buffer
  import aqe_pkg::*;
#(
  parameter int C = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        rd_valid,
  input  grp_tag_t    rd_tag,
  input  logic        wr_valid,
  input  grp_tag_t    wr_tag,
  input  logic [99:0] wr_data,
  output logic [99:0] up_data
);

  localparam int PASSES = 4 / C;

  // Read requests, delayed to meet the group's sums
  logic       request_valid [PASSES];
  logic [9:0] request_column [PASSES];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int k = 0; k < PASSES; k++) begin
        request_valid[k] <= 1'b0;
      end
    end else begin
      request_valid[0] <= rd_valid & (rd_tag.s != 10'd0);
      for (int k = 1; k < PASSES; k++) begin
        request_valid[k] <= request_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    request_column[0] <= rd_tag.g;
    for (int k = 1; k < PASSES; k++) begin
      request_column[k] <= request_column[k - 1];
    end
  end

  logic       read_valid;
  logic       read_bank;
  logic [1:0] read_macro;
  logic [7:0] read_address;

  assign read_valid = request_valid[PASSES - 1];
  assign read_bank = request_column[PASSES - 1][0];
  assign read_macro = {request_column[PASSES - 1][0], request_column[PASSES - 1][9]};
  assign read_address = request_column[PASSES - 1][8:1];

  // Write queues, one a bank
  typedef struct packed {
    logic       half;
    logic [7:0] address;
    logic [99:0] data;
  } write_t;

  write_t     incoming;
  write_t     queue_entry [2][2];
  write_t     queue_head [2];
  logic [1:0] queue_count [2];
  logic       queue_write_slot [2];
  logic       queue_read_slot [2];
  logic       queue_push [2];
  logic       queue_pop [2];

  assign incoming = '{half: wr_tag.g[9], address: wr_tag.g[8:1], data: wr_data};

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign queue_push[bank] = wr_valid & (wr_tag.g[0] == 1'(bank));
    assign queue_pop[bank] = (queue_count[bank] != 2'd0) & ~(read_valid & (read_bank == 1'(bank)));
    assign queue_head[bank] = queue_entry[bank][queue_read_slot[bank]];

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      logic   slot_clk;
      write_t stored;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (queue_push[bank] & (queue_write_slot[bank] == 1'(slot)) | reset),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= incoming;
      end

      assign queue_entry[bank][slot] = stored;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        queue_count[bank] <= '0;
        queue_write_slot[bank] <= 1'b0;
        queue_read_slot[bank] <= 1'b0;
      end else begin
        queue_count[bank] <= queue_count[bank] + {1'b0, queue_push[bank]} - {1'b0, queue_pop[bank]};
        queue_write_slot[bank] <= queue_write_slot[bank] ^ queue_push[bank];
        queue_read_slot[bank] <= queue_read_slot[bank] ^ queue_pop[bank];
      end
    end
  end

  // Macro controls, reads first
  logic         macro_ce [4];
  logic         macro_we [4];
  logic [7:0]   macro_address [4];
  logic [127:0] macro_wdata [4];
  logic [127:0] macro_rdata [4];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      if (read_valid && read_macro == 2'(m)) begin
        macro_ce[m] = 1'b1;
        macro_we[m] = 1'b0;
        macro_address[m] = read_address;
      end else begin
        macro_ce[m] = queue_pop[m / 2] & (queue_head[m / 2].half == 1'(m % 2));
        macro_we[m] = macro_ce[m];
        macro_address[m] = queue_head[m / 2].address;
      end
      macro_wdata[m] = {28'd0, queue_head[m / 2].data};
    end
  end

  sram_256x128 lb0 (
    .clk   (clk),
    .ce    (macro_ce[0]),
    .we    (macro_we[0]),
    .addr  (macro_address[0]),
    .wdata (macro_wdata[0]),
    .rdata (macro_rdata[0])
  );

  sram_256x128 lb1 (
    .clk   (clk),
    .ce    (macro_ce[1]),
    .we    (macro_we[1]),
    .addr  (macro_address[1]),
    .wdata (macro_wdata[1]),
    .rdata (macro_rdata[1])
  );

  sram_256x128 lb2 (
    .clk   (clk),
    .ce    (macro_ce[2]),
    .we    (macro_we[2]),
    .addr  (macro_address[2]),
    .wdata (macro_wdata[2]),
    .rdata (macro_rdata[2])
  );

  sram_256x128 lb3 (
    .clk   (clk),
    .ce    (macro_ce[3]),
    .we    (macro_we[3]),
    .addr  (macro_address[3]),
    .wdata (macro_wdata[3]),
    .rdata (macro_rdata[3])
  );

  // Read data, registered beside the macros
  logic       read_done;
  logic [1:0] read_done_macro;
  logic       data_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_valid;
    end
    read_done_macro <= read_macro;
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_done | reset),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      up_data <= '0;
    end else begin
      up_data <= macro_rdata[read_done_macro][99:0];
    end
  end

  // Queue bound and read-after-write order
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int b = 0; b < 2; b++) begin
        assert (!(queue_push[b] && !queue_pop[b] && queue_count[b] == 2'd2));
      end
      if (read_valid) begin
        assert (!(wr_valid && wr_tag.g == request_column[PASSES - 1]));
        for (int slot = 0; slot < 2; slot++) begin
          assert (!((queue_count[read_bank] == 2'd2 || (queue_count[read_bank] == 2'd1 && queue_read_slot[read_bank] == 1'(slot)))
                    && queue_entry[read_bank][slot].half == request_column[PASSES - 1][9]
                    && queue_entry[read_bank][slot].address == read_address));
        end
      end
    end
  end

endmodule

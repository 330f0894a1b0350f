// Staging and published registers
module reg_file
  import aqe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_write,
  input  logic        reg_commit,
  output logic [31:0] reg_rdata,
  input  logic        xfer_busy,
  output logic        pub_new,
  output cfg_t        pub_cfg,
  input  logic [31:0] status_word
);

  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_FRAME    = 8'h01;
  localparam logic [7:0]  ADDR_C1       = 8'h02;
  localparam logic [7:0]  ADDR_C2       = 8'h03;
  localparam logic [7:0]  ADDR_COEF     = 8'h04;
  localparam logic [7:0]  ADDR_STRENGTH = 8'h05;
  localparam logic [7:0]  ADDR_RECIP    = 8'h06;
  localparam logic [7:0]  ADDR_STATUS   = 8'h08;
  localparam logic [31:0] ID_VALUE      = 32'h4151_4501;

  cfg_t staging;
  logic staging_clk;
  logic commit_held;
  logic publish;
  logic published_clk;

  // Write the staging set
  clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (reg_write | reset),
    .test_enable (scan_en),
    .gclk        (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (reset) begin
      staging <= CFG_RESET;
    end else begin
      case (reg_addr)
        ADDR_FRAME: begin
          staging.width  <= reg_wdata[10:0];
          staging.height <= reg_wdata[25:16];
        end
        ADDR_C1:       staging.c1       <= reg_wdata[25:0];
        ADDR_C2:       staging.c2       <= reg_wdata[25:0];
        ADDR_COEF:     staging.coef     <= reg_wdata;
        ADDR_STRENGTH: staging.strength <= reg_wdata[11:0];
        ADDR_RECIP:    staging.recip    <= reg_wdata[23:0];
        default: begin
        end
      endcase
    end
  end

  // Select the read data
  always_comb begin
    case (reg_addr)
      ADDR_ID:       reg_rdata = ID_VALUE;
      ADDR_FRAME:    reg_rdata = {6'd0, staging.height, 5'd0, staging.width};
      ADDR_C1:       reg_rdata = {6'd0, staging.c1};
      ADDR_C2:       reg_rdata = {6'd0, staging.c2};
      ADDR_COEF:     reg_rdata = staging.coef;
      ADDR_STRENGTH: reg_rdata = {20'd0, staging.strength};
      ADDR_RECIP:    reg_rdata = {8'd0, staging.recip};
      ADDR_STATUS:   reg_rdata = status_word;
      default:       reg_rdata = 32'd0;
    endcase
  end

  // Publish a commit, held while a transfer runs
  assign publish = (reg_commit | commit_held) & ~xfer_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_held <= 1'b0;
      pub_new     <= 1'b0;
    end else begin
      commit_held <= (reg_commit | commit_held) & xfer_busy;
      pub_new     <= publish;
    end
  end

  clock_gate u_published_gate (
    .clk         (clk),
    .enable      (publish | reset),
    .test_enable (scan_en),
    .gclk        (published_clk)
  );

  always_ff @(posedge published_clk) begin
    if (reset) begin
      pub_cfg <= CFG_RESET;
    end else begin
      pub_cfg <= staging;
    end
  end

endmodule

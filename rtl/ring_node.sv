// Register ring node
module ring_node (
  input  logic        clk,
  input  logic        reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  output logic        reg_write,
  output logic        reg_commit,
  input  logic [31:0] reg_rdata
);

  localparam logic [7:0] CMD_WRITE  = 8'd1;
  localparam logic [7:0] CMD_READ   = 8'd2;
  localparam logic [7:0] CMD_COMMIT = 8'd3;

  logic        frame_last;
  logic        in_packet;
  logic [2:0]  position;
  logic        target;
  logic        is_write;
  logic        is_read;
  logic        is_commit;
  logic [7:0]  address;
  logic [23:0] data_low;
  logic [23:0] read_rest;
  logic [7:0]  out_data;
  logic        out_frame;

  logic       packet_start;
  logic       in_byte;
  logic       hop_done;
  logic [6:0] hop_count;
  logic       take_command;
  logic       last_byte;
  logic       read_byte;
  logic [7:0] next_data;

  // Track the frame edge
  // The previous frame is sampled in reset too, so that a run already
  // under way when the reset ends is never taken for a packet.
  always_ff @(posedge clk) begin
    frame_last <= ring_in_frame;
  end

  assign packet_start = ring_in_frame & ~frame_last;
  assign in_byte      = ring_in_frame & in_packet;

  // Count the bytes of a packet
  always_ff @(posedge clk) begin
    if (reset) begin
      in_packet <= 1'b0;
      position  <= 3'd0;
    end else if (packet_start) begin
      in_packet <= 1'b1;
      position  <= 3'd1;
    end else if (!ring_in_frame) begin
      in_packet <= 1'b0;
      position  <= 3'd0;
    end else if (in_packet && position != 3'd7) begin
      position <= position + 3'd1;
    end
  end

  // Decode the hop byte
  assign hop_done  = ring_in_data[7];
  assign hop_count = ring_in_data[6:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      target <= 1'b0;
    end else if (packet_start) begin
      target <= ~hop_done & (hop_count == 7'd0);
    end else if (!ring_in_frame) begin
      target <= 1'b0;
    end
  end

  // Capture command, address and write data
  assign take_command = in_byte & target & (position == 3'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      is_write  <= 1'b0;
      is_read   <= 1'b0;
      is_commit <= 1'b0;
    end else if (packet_start) begin
      is_write  <= 1'b0;
      is_read   <= 1'b0;
      is_commit <= 1'b0;
    end else if (take_command) begin
      is_write  <= ring_in_data == CMD_WRITE;
      is_read   <= ring_in_data == CMD_READ;
      is_commit <= ring_in_data == CMD_COMMIT;
    end
  end

  always_ff @(posedge clk) begin
    if (in_byte && position == 3'd2) begin
      address <= ring_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (in_byte && position >= 3'd3 && position <= 3'd5) begin
      data_low <= {ring_in_data, data_low[23:8]};
    end
  end

  // Access the register at byte 6
  assign last_byte = in_byte & target & (position == 3'd6);

  assign reg_addr   = address;
  assign reg_wdata  = {ring_in_data, data_low};
  assign reg_write  = last_byte & is_write & ~reset;
  assign reg_commit = last_byte & is_commit & ~reset;

  // Replace bytes 3 to 6 on a read
  // Take all four bytes when byte 3 passes, so that a status copy that
  // lands during the packet cannot tear the value.
  assign read_byte = in_byte & target & is_read & (position >= 3'd3) & (position <= 3'd6);

  always_ff @(posedge clk) begin
    if (read_byte) begin
      if (position == 3'd3) begin
        read_rest <= reg_rdata[31:8];
      end else begin
        read_rest <= {8'd0, read_rest[23:8]};
      end
    end
  end

  // Build the outgoing byte
  always_comb begin
    next_data = ring_in_data;
    if (packet_start && !hop_done) begin
      if (hop_count == 7'd0) begin
        next_data = 8'h80;
      end else begin
        next_data = {1'b0, hop_count - 7'd1};
      end
    end else if (read_byte) begin
      if (position == 3'd3) begin
        next_data = reg_rdata[7:0];
      end else begin
        next_data = read_rest[7:0];
      end
    end
  end

  // Forward a run that was already under way when the reset ended with
  // the frame low. The next node would otherwise see the frame rise in
  // mid-packet and take a payload byte for a hop byte.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_data  <= 8'd0;
      out_frame <= 1'b0;
    end else begin
      out_data  <= next_data;
      out_frame <= ring_in_frame & (packet_start | in_packet);
    end
  end

  // Quiet the outputs from the first cycle of a reset
  assign ring_out_data  = out_data & {8{~reset}};
  assign ring_out_frame = out_frame & ~reset;

endmodule

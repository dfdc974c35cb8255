// Register ring node

module ring_node (
  input  wire       ring_clk,
  input  wire       ring_rst_n,
  input  wire [3:0] node,
  input  wire       take_broadcast,
  input  wire       in_valid,
  input  wire [7:0] in_data,
  output reg        out_valid,
  output reg  [7:0] out_data,
  output reg        reg_write,
  output reg  [7:0] reg_address,
  output wire [7:0] reg_write_data,
  input  wire [7:0] reg_read_data
);

  localparam [3:0] BROADCAST = 4'd15;

  reg  [1:0] position;
  reg        frame_hit;
  reg        frame_write;
  wire       first_byte;
  wire       second_byte;
  wire       third_byte;
  wire       node_hit;
  wire       read_return;

  // Every reset below is written with the reset in the else branch, so that
  // an unknown reset level resets the node. In a four-state simulation the
  // ring reset can start unknown when it is released before the first
  // ring_clk edge, and the node would otherwise never leave that state.

  // Count the bytes of the current frame, saturating after the third
  assign first_byte = in_valid && position == 2'd0;
  assign second_byte = in_valid && position == 2'd1;
  assign third_byte = in_valid && position == 2'd2;

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (!in_valid) begin
        position <= 2'd0;
      end else if (position != 2'd3) begin
        position <= position + 2'd1;
      end
    end else begin
      position <= 2'd0;
    end
  end

  // Decode the node field of byte 0, taking node 15 writes where enabled
  assign node_hit = (in_data[3:0] == node) || (take_broadcast && in_data[3:0] == BROADCAST && in_data[7]);

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (first_byte) begin
        frame_hit <= node_hit;
        frame_write <= in_data[7];
      end
    end else begin
      frame_hit <= 1'b0;
      frame_write <= 1'b0;
    end
  end

  // Take the register address from byte 1
  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      if (second_byte && frame_hit) begin
        reg_address <= in_data;
      end
    end else begin
      reg_address <= 8'd0;
    end
  end

  // Forward each byte one cycle later, with done set and read data inserted
  assign read_return = third_byte && frame_hit && !frame_write;

  always @(posedge ring_clk) begin
    if (ring_rst_n) begin
      out_valid <= in_valid;
      reg_write <= third_byte && frame_hit && frame_write;
      if (first_byte && node_hit) begin
        out_data <= in_data | 8'h40;
      end else if (read_return) begin
        out_data <= reg_read_data;
      end else begin
        out_data <= in_data;
      end
    end else begin
      out_valid <= 1'b0;
      out_data <= 8'd0;
      reg_write <= 1'b0;
    end
  end

  // Byte 2 leaves in the same cycle as the write strobe
  assign reg_write_data = out_data;

endmodule

// Epoch and flush control

module hub_epoch (
  input  wire       clk,
  input  wire       rst_n,

  input  wire [3:0] shadow_ports0,
  input  wire [3:0] shadow_ports1,
  input  wire [7:0] switch_answers,
  input  wire [7:0] clear_answers,
  input  wire [7:0] flush_answers,

  output reg        switch_request,
  output reg        clear_request,
  output reg        clear_epoch,
  output reg        flush_request,
  input  wire       switch_issued,
  input  wire       clear_issued,
  input  wire       flush_issued,

  input  wire [3:0] order_space,
  output wire [3:0] order_hold,
  output wire [3:0] hub_push,
  input  wire [3:0] hub_complete,

  input  wire       flush_event,
  output wire       flushing,
  output wire       closing
);

  localparam [2:0] STATE_OPEN = 3'd0;
  localparam [2:0] STATE_SWITCH = 3'd1;
  localparam [2:0] STATE_PUSH = 3'd2;
  localparam [2:0] STATE_WAIT = 3'd3;
  localparam [2:0] STATE_CLEAR = 3'd4;

  reg [2:0] state;
  reg       open_epoch;
  reg [3:0] ports0;
  reg [3:0] ports1;
  reg [7:0] answered;
  reg [3:0] push_mask;
  reg [3:0] wait_mask;
  reg       flush_busy;
  reg [7:0] flush_answered;

  // Record the ports that carried each epoch's shadow additions
  wire [3:0] ports0_seen = ports0 | shadow_ports0;
  wire [3:0] ports1_seen = ports1 | shadow_ports1;
  wire [3:0] open_ports = open_epoch ? ports1_seen : ports0_seen;

  // Push one hub sync on each recorded port
  assign order_hold = (state == STATE_PUSH) ? push_mask : 4'd0;
  assign hub_push = order_hold & order_space;

  wire [7:0] switch_seen = answered | switch_answers;
  wire [7:0] clear_seen = answered | clear_answers;
  wire [3:0] waiting = wait_mask & ~hub_complete;
  wire [3:0] pushing = push_mask & ~hub_push;

  // Close the open epoch when it has content
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_OPEN;
      open_epoch <= 1'b0;
      ports0 <= 4'd0;
      ports1 <= 4'd0;
      answered <= 8'd0;
      push_mask <= 4'd0;
      wait_mask <= 4'd0;
      switch_request <= 1'b0;
      clear_request <= 1'b0;
      clear_epoch <= 1'b0;
    end else begin
      ports0 <= ports0_seen;
      ports1 <= ports1_seen;
      wait_mask <= waiting;
      case (state)
        STATE_OPEN: begin
          if (open_ports != 4'd0) begin
            switch_request <= 1'b1;
            answered <= 8'd0;
            state <= STATE_SWITCH;
          end
        end
        STATE_SWITCH: begin
          if (switch_issued) begin
            switch_request <= 1'b0;
          end
          answered <= switch_seen;
          if (&switch_seen) begin
            open_epoch <= ~open_epoch;
            push_mask <= open_ports;
            wait_mask <= open_ports;
            if (open_epoch) begin
              ports1 <= 4'd0;
            end else begin
              ports0 <= 4'd0;
            end
            state <= STATE_PUSH;
          end
        end
        STATE_PUSH: begin
          push_mask <= pushing;
          if (pushing == 4'd0) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (waiting == 4'd0) begin
            clear_request <= 1'b1;
            clear_epoch <= ~open_epoch;
            answered <= 8'd0;
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (clear_issued) begin
            clear_request <= 1'b0;
          end
          answered <= clear_seen;
          if (&clear_seen) begin
            state <= STATE_OPEN;
          end
        end
        default: begin
          state <= STATE_OPEN;
        end
      endcase
    end
  end

  assign closing = (state != STATE_OPEN);

  // Send a flush through every bank and count the answers
  always @(posedge clk) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
      flush_busy <= 1'b0;
      flush_answered <= 8'd0;
    end else begin
      if (flush_event) begin
        flush_request <= 1'b1;
      end else if (flush_issued) begin
        flush_request <= 1'b0;
      end
      if (flush_issued) begin
        flush_busy <= 1'b1;
        flush_answered <= 8'd0;
      end else if (flush_busy) begin
        flush_answered <= flush_answered | flush_answers;
        if (&(flush_answered | flush_answers)) begin
          flush_busy <= 1'b0;
        end
      end
    end
  end

  assign flushing = flush_request | flush_busy;

endmodule

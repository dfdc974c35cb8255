// Unknown outputs after reset, netlist testbenches

`timescale 1ns / 1ps

// Bank alone
module bank_x_tb;

  localparam real CORE_PERIOD  = 0.909;
  localparam real RING_PERIOD  = 8.0;
  localparam int  RESET_CYCLES = 64;
  localparam int  CHECK_CYCLES = 16;
  localparam int  RUN_CYCLES   = 300;

  logic        core_clk = 0;
  logic        ring_clk = 0;
  logic        core_rst_n = 0;
  logic        ring_rst_n = 0;
  logic        req_valid = 0;
  logic [47:0] req_data = 0;
  wire         rsp_valid;
  wire  [95:0] rsp_data;
  logic        ring_in_valid = 0;
  logic [7:0]  ring_in_data = 0;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [1:0]  scan_out;

  bank dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .bank_id        (3'd0),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  string level;
  int cycle;
  bit checking;
  int unknown;
  int high_in_reset;
  int responses;
  int unknown_kinds;
  int ring_bytes;
  int ring_done;
  int kinds [$];

  // Count one control output that is unknown, or high in reset
  function automatic void check(string name, logic value, logic in_reset);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 8) begin
        $display("%0d ns: %s %s is %b", $time, level, name, value);
      end
    end else if (in_reset && value) begin
      high_in_reset++;
      if (high_in_reset <= 8) begin
        $display("%0d ns: %s %s is high in reset", $time, level, name);
      end
    end
  endfunction

  // Check the core outputs mid-cycle
  always @(negedge core_clk) begin
    cycle++;
    if (checking) begin
      check("rsp_valid", rsp_valid, !core_rst_n);
      check("scan_out[0]", scan_out[0], 1'b0);
      check("scan_out[1]", scan_out[1], 1'b0);
      if (rsp_valid === 1'b1) begin
        responses++;
        kinds.push_back(rsp_data[95:93]);
        if ($isunknown(rsp_data[95:93])) begin
          unknown_kinds++;
        end
      end
    end
  end

  // Check the ring output mid-cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      check("ring_out_valid", ring_out_valid, !ring_rst_n);
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if (ring_bytes % 3 == 1 && ring_out_data[6] === 1'b1) begin
          ring_done++;
        end
      end
    end
  end

  // Send one request for one cycle
  task automatic send(logic [2:0] operation, logic [5:0] agent, logic [6:0] set);
    @(negedge core_clk);
    req_valid = 1;
    req_data = {operation, agent, 16'h0155, 16'h0277, set};
    @(negedge core_clk);
    req_valid = 0;
    req_data = 0;
  endtask

  // Send one ring frame
  task automatic ring_frame(logic [7:0] first, logic [7:0] address, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = first;
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  initial begin
    if (!$value$plusargs("level=%s", level)) begin
      level = "bank";
    end
    $display("%s: both resets asserted from time 0, every flop and memory starts unknown", level);

    // Check the last cycles of the reset
    repeat (RESET_CYCLES - CHECK_CYCLES) @(negedge core_clk);
    checking = 1;
    repeat (CHECK_CYCLES) @(negedge core_clk);

    // Release both resets just after an edge of their own clock
    @(posedge core_clk);
    #0.1 core_rst_n = 1;
    @(posedge ring_clk);
    #0.1 ring_rst_n = 1;
    $display("%0d ns: resets released at core cycle %0d", $time, cycle);

    // Run a few requests through the bank pipeline
    repeat (4) @(negedge core_clk);
    send(3'd0, 6'd3, 7'd5);
    send(3'd0, 6'd4, 7'd5);
    send(3'd1, 6'd0, 7'd5);
    send(3'd2, 6'd0, 7'd5);
    send(3'd0, 6'd9, 7'd6);
    send(3'd3, 6'd0, 7'd0);
    send(3'd4, 6'd0, 7'd0);
    send(3'd5, 6'd0, 7'd0);

    // Read a ring register of this bank
    ring_frame(8'h01, 8'h00, 8'h00);

    repeat (RUN_CYCLES) @(negedge core_clk);
    $display("%0d ns: %0d responses, kinds %p, %0d ring bytes", $time, responses, kinds, ring_bytes);
    if (unknown_kinds > 0) begin
      $display("%s: note, %0d responses with an unknown kind field", level, unknown_kinds);
    end
    if (unknown == 0 && high_in_reset == 0 && responses == 8 && ring_bytes == 3 && ring_done == 1) begin
      $display("%s: pass, rsp_valid, ring_out_valid and scan_out known from %0d cycles before the release through %0d after it, 8 responses, one ring frame",
               level, CHECK_CYCLES, RUN_CYCLES);
    end else begin
      $display("%s: FAIL, %0d unknown and %0d high in reset, %0d of 8 responses, %0d of 3 ring bytes, %0d frame done",
               level, unknown, high_in_reset, responses, ring_bytes, ring_done);
    end
    $finish;
  end

endmodule

// Top with its eight banks
module hub_x_tb;

  localparam int  PORTS        = 4;
  localparam real CORE_PERIOD  = 0.909;
  localparam real RING_PERIOD  = 8.0;
  localparam int  RESET_CYCLES = 64;
  localparam int  CHECK_CYCLES = 16;
  localparam int  RUN_CYCLES   = 600;

  logic         core_clk = 0;
  logic         ring_clk = 0;
  logic         core_rst_n = 0;
  logic         ring_rst_n = 0;
  logic         req_valid  [PORTS];
  logic [95:0]  req_data   [PORTS];
  wire          req_credit [PORTS];
  wire          ack_credit [PORTS];
  wire          inv_valid  [PORTS];
  wire  [127:0] inv_data   [PORTS];
  logic         inv_credit [PORTS];
  wire          cpl_valid  [PORTS];
  wire  [15:0]  cpl_data   [PORTS];
  logic         cpl_credit [PORTS];
  logic         ring_in_valid = 0;
  logic [7:0]   ring_in_data = 0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  wire  [3:0]   scan_out;

  hub dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .mesh0_req_valid   (req_valid[0]),
    .mesh0_req_data    (req_data[0]),
    .mesh0_req_credit  (req_credit[0]),
    .mesh0_ack_credit  (ack_credit[0]),
    .mesh0_inv_valid   (inv_valid[0]),
    .mesh0_inv_data    (inv_data[0]),
    .mesh0_inv_credit  (inv_credit[0]),
    .mesh0_cpl_valid   (cpl_valid[0]),
    .mesh0_cpl_data    (cpl_data[0]),
    .mesh0_cpl_credit  (cpl_credit[0]),
    .mesh1_req_valid   (req_valid[1]),
    .mesh1_req_data    (req_data[1]),
    .mesh1_req_credit  (req_credit[1]),
    .mesh1_ack_credit  (ack_credit[1]),
    .mesh1_inv_valid   (inv_valid[1]),
    .mesh1_inv_data    (inv_data[1]),
    .mesh1_inv_credit  (inv_credit[1]),
    .mesh1_cpl_valid   (cpl_valid[1]),
    .mesh1_cpl_data    (cpl_data[1]),
    .mesh1_cpl_credit  (cpl_credit[1]),
    .mesh2_req_valid   (req_valid[2]),
    .mesh2_req_data    (req_data[2]),
    .mesh2_req_credit  (req_credit[2]),
    .mesh2_ack_credit  (ack_credit[2]),
    .mesh2_inv_valid   (inv_valid[2]),
    .mesh2_inv_data    (inv_data[2]),
    .mesh2_inv_credit  (inv_credit[2]),
    .mesh2_cpl_valid   (cpl_valid[2]),
    .mesh2_cpl_data    (cpl_data[2]),
    .mesh2_cpl_credit  (cpl_credit[2]),
    .mesh3_req_valid   (req_valid[3]),
    .mesh3_req_data    (req_data[3]),
    .mesh3_req_credit  (req_credit[3]),
    .mesh3_ack_credit  (ack_credit[3]),
    .mesh3_inv_valid   (inv_valid[3]),
    .mesh3_inv_data    (inv_data[3]),
    .mesh3_inv_credit  (inv_credit[3]),
    .mesh3_cpl_valid   (cpl_valid[3]),
    .mesh3_cpl_data    (cpl_data[3]),
    .mesh3_cpl_credit  (cpl_credit[3]),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'b0000),
    .scan_out          (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  string    level;
  int       cycle;
  bit       checking;
  int       unknown;
  int       high_in_reset;
  int       req_credits [PORTS];
  int       ack_credits [PORTS];
  int       inv_owed [PORTS];
  int       cpl_owed [PORTS];
  bit       restarted [PORTS];
  bit [7:0] generation [PORTS];
  int       invalidations [PORTS];
  int       fill_acks [PORTS];
  int       ring_bytes;
  int       ring_done;
  int       ports_done;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 0;
      req_data[p] = 0;
      inv_credit[p] = 0;
      cpl_credit[p] = 0;
    end
  end

  // Count one control output that is unknown, or high in reset
  function automatic void check(string name, logic value, logic in_reset);
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 8) begin
        $display("%0d ns: %s %s is %b", $time, level, name, value);
      end
    end else if (in_reset && value) begin
      high_in_reset++;
      if (high_in_reset <= 8) begin
        $display("%0d ns: %s %s is high in reset", $time, level, name);
      end
    end
  endfunction

  // Check the core outputs mid-cycle, take messages and return their credits
  always @(negedge core_clk) begin
    cycle++;
    if (checking) begin
      for (int p = 0; p < PORTS; p++) begin
        check($sformatf("mesh%0d_req_credit", p), req_credit[p], !core_rst_n);
        check($sformatf("mesh%0d_ack_credit", p), ack_credit[p], !core_rst_n);
        check($sformatf("mesh%0d_inv_valid", p), inv_valid[p], !core_rst_n);
        check($sformatf("mesh%0d_cpl_valid", p), cpl_valid[p], !core_rst_n);
        check($sformatf("scan_out[%0d]", p), scan_out[p], 1'b0);
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (req_credit[p] === 1'b1) begin
        req_credits[p]++;
      end
      if (ack_credit[p] === 1'b1) begin
        ack_credits[p]++;
      end
      if (inv_valid[p] === 1'b1) begin
        inv_owed[p]++;
        if (inv_data[p][127:124] == 4'hA) begin
          restarted[p] = 1;
          generation[p] = inv_data[p][63:56];
        end else if (inv_data[p][127:124] inside {4'h2, 4'h3}) begin
          invalidations[p]++;
        end
      end
      if (cpl_valid[p] === 1'b1) begin
        cpl_owed[p]++;
        if (cpl_data[p][15:14] == 2'd0) begin
          fill_acks[p]++;
        end
      end
      inv_credit[p] = inv_owed[p] > 0;
      cpl_credit[p] = cpl_owed[p] > 0;
      if (inv_owed[p] > 0) begin
        inv_owed[p]--;
      end
      if (cpl_owed[p] > 0) begin
        cpl_owed[p]--;
      end
    end
  end

  // Check the ring output mid-cycle
  always @(negedge ring_clk) begin
    if (checking) begin
      check("ring_out_valid", ring_out_valid, !ring_rst_n);
      if (ring_out_valid === 1'b1) begin
        ring_bytes++;
        if (ring_bytes % 3 == 1 && ring_out_data[6] === 1'b1) begin
          ring_done++;
        end
      end
    end
  end

  // Send one message on a port once it holds a credit of its class
  task automatic send(int p, logic [3:0] operation, logic [5:0] agent, logic [7:0] tag);
    if (operation[3]) begin
      wait (ack_credits[p] > 0);
      ack_credits[p]--;
    end else begin
      wait (req_credits[p] > 0);
      req_credits[p]--;
    end
    @(negedge core_clk);
    req_valid[p] = 1;
    req_data[p] = {operation, agent, 16'h0100 + 16'(p), 16'h0020 + 16'(p), 36'h0_1234_5000 + 36'(p), tag, 10'd0};
    @(negedge core_clk);
    req_valid[p] = 0;
    req_data[p] = 0;
  endtask

  // Answer the restart, then fill and invalidate one context
  task automatic port_traffic(int p);
    logic [5:0] agent;
    agent = 6'(14 * p);
    inv_owed[p] += 4;
    cpl_owed[p] += 4;
    wait (restarted[p]);
    send(p, 4'h9, agent, generation[p]);
    send(p, 4'h1, agent, 8'h11);
    send(p, 4'h2, agent, 8'h12);
    send(p, 4'h3, agent, 8'h13);
  endtask

  // Send one ring frame
  task automatic ring_frame(logic [7:0] first, logic [7:0] address, logic [7:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = first;
    @(negedge ring_clk);
    ring_in_data = address;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 0;
  endtask

  `include "unreset_start.svh"

  initial begin
    if (!$value$plusargs("level=%s", level)) begin
      level = "hub";
    end
    $display("%s: both resets asserted from time 0, every flop and memory starts unknown but the restart generation, which has no reset and starts at 0x5a", level);

    // Give the restart generation its power-on value
    repeat (4) @(negedge core_clk);
    start_unreset_flops();

    // Check the last cycles of the reset
    repeat (RESET_CYCLES - CHECK_CYCLES - 5) @(negedge core_clk);
    checking = 1;
    repeat (CHECK_CYCLES) @(negedge core_clk);

    // Release both resets away from the clock edges
    #0.2 core_rst_n = 1;
    #5.1 ring_rst_n = 1;
    $display("%0d ns: resets released at core cycle %0d", $time, cycle);

    // Run each port's traffic and a ring read of the top and of bank 0
    fork
      port_traffic(0);
      port_traffic(1);
      port_traffic(2);
      port_traffic(3);
      begin
        repeat (4) @(negedge ring_clk);
        ring_frame(8'h00, 8'h00, 8'h00);
        ring_frame(8'h01, 8'h00, 8'h00);
      end
    join_none
    repeat (RUN_CYCLES) @(negedge core_clk);
    disable fork;

    $display("%0d ns: restarts %p, generations %p, invalidations %p, fill acknowledgments %p, %0d ring bytes",
             $time, restarted, generation, invalidations, fill_acks, ring_bytes);
    ports_done = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (restarted[p] && invalidations[p] == 2 && fill_acks[p] == 1) begin
        ports_done++;
      end
    end
    if (unknown == 0 && high_in_reset == 0 && ports_done == PORTS && ring_bytes == 6 && ring_done == 2) begin
      $display("%s: pass, credit, valid, ring and scan outputs known from %0d cycles before the release through %0d after it, traffic on four ports and the ring",
               level, CHECK_CYCLES, RUN_CYCLES);
    end else begin
      $display("%s: FAIL, %0d unknown and %0d high in reset, traffic complete on %0d of 4 ports, %0d of 6 ring bytes, %0d of 2 frames done",
               level, unknown, high_in_reset, ports_done, ring_bytes, ring_done);
    end
    $finish;
  end

endmodule

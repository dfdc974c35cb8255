// Bank testbench

`timescale 1ns/1ps

module bank_tb;

  import bank_ref_pkg::*;

  localparam bit [2:0] BANK_ID = 3'd5;
  localparam bit [3:0] NODE = 4'(1 + BANK_ID);
  localparam int LATENCY = 4;
  localparam real RING_PERIOD = 8.0;

  real       period_ns;
  bit        core_clk;
  bit        ring_clk;
  logic      core_rst_n;
  logic      ring_rst_n;
  logic      req_valid;
  logic [47:0] req_data;
  wire       rsp_valid;
  wire [95:0] rsp_data;
  logic      ring_in_valid;
  logic [7:0] ring_in_data;
  wire       ring_out_valid;
  wire [7:0] ring_out_data;
  wire [1:0] scan_out;

  bank dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .bank_id        (BANK_ID),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  bank_ref model;

  // Run state
  string     tests;
  int        failures;
  longint    cycle;
  longint    ring_cycle;
  longint    cycle_limit;
  longint    ring_cycle_limit;
  bit        judging;
  bit        held_known;
  bit [95:0] held;
  response   expected [longint];
  longint    responses;
  longint    requests;
  int unsigned random_state;

  // Contexts: six tags in each of four sets, two pairs a single bit apart
  int        sets [4];
  bit [21:0] tags [4][6];

  function automatic void fail(string text);
    failures++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (failures >= 10) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Own generator, so that a run repeats whatever the simulator's seed
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic bit [31:0] random_word();
    return random_next();
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    core_clk = 0;
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  initial begin
    ring_clk = 0;
    forever #(RING_PERIOD / 2.0) ring_clk = !ring_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Check every field of the response in every cycle
  always @(negedge core_clk) begin
    if (judging) begin
      if (expected.exists(cycle)) begin
        if (!rsp_valid) begin
          fail($sformatf("response %h due, rsp_valid low", expected[cycle].word));
        end
        if (rsp_data !== expected[cycle].word) begin
          fail($sformatf("response %s", field_diff(expected[cycle].word, rsp_data)));
        end
        held = expected[cycle].word;
        held_known = 1;
        responses++;
        expected.delete(cycle);
      end else begin
        if (rsp_valid !== 1'b0) begin
          fail("rsp_valid high with no response due");
        end
        if (rsp_data[95:93] !== 3'd0) begin
          fail($sformatf("kind %0d with no response due", rsp_data[95:93]));
        end
        if (rsp_data[92] !== 1'b0) begin
          fail("shadow flag set with no response due");
        end
        if (held_known && rsp_data[91:0] !== held[91:0]) begin
          fail($sformatf("fields not held between responses: %s", field_diff({3'd0, 1'b0, held[91:0]}, rsp_data)));
        end
      end
    end
  end

  function automatic string field_diff(bit [95:0] want, logic [95:0] got);
    string text;
    text = "";
    if (got[95:93] !== want[95:93]) text = {text, $sformatf(" kind %0d (expected %0d)", got[95:93], want[95:93])};
    if (got[92] !== want[92]) text = {text, $sformatf(" shadow %b (expected %b)", got[92], want[92])};
    if (got[91] !== want[91]) text = {text, $sformatf(" epoch %b (expected %b)", got[91], want[91])};
    if (got[90] !== want[90]) text = {text, $sformatf(" error %b (expected %b)", got[90], want[90])};
    if (got[89] !== want[89]) text = {text, $sformatf(" hit %b (expected %b)", got[89], want[89])};
    if (got[88:73] !== want[88:73]) text = {text, $sformatf(" vmid %h (expected %h)", got[88:73], want[88:73])};
    if (got[72:57] !== want[72:57]) text = {text, $sformatf(" asid %h (expected %h)", got[72:57], want[72:57])};
    if (got[56:1] !== want[56:1]) text = {text, $sformatf(" bitmap %h (expected %h)", got[56:1], want[56:1])};
    if (got[0] !== want[0]) text = {text, $sformatf(" broadcast %b (expected %b)", got[0], want[0])};
    return text;
  endfunction

  // Drive one request, or an idle cycle with stray data, for one core cycle
  task automatic issue(input bit [47:0] request);
    response result;
    @(negedge core_clk);
    req_valid = 1;
    req_data = request;
    result = model.apply(request, cycle + 1);
    requests++;
    if (result.due) begin
      expected[cycle + 1 + LATENCY] = result;
    end
  endtask

  task automatic idle(input int count);
    repeat (count) begin
      @(negedge core_clk);
      req_valid = 0;
      req_data = {random_word(), random_word()};
    end
  endtask

  task automatic drain();
    idle(LATENCY + 3);
  endtask

  function automatic bit [47:0] request_of(bit [2:0] op, bit [5:0] agent, bit [21:0] tag, int set);
    bit [9:0] low;
    low = random_word();
    return {op, agent, tag[21:6], tag[5:0], low, 7'(set)};
  endfunction

  // Pick a context of the pool, or now and then one in any set
  task automatic random_request(input bit [2:0] op);
    int which;
    int set;
    bit [21:0] tag;
    bit [5:0] agent;
    which = random_below(4);
    set = sets[which];
    tag = tags[which][random_below(6)];
    if (random_below(16) == 0) begin
      set = random_below(SETS);
    end
    agent = random_below(8) == 0 ? 6'(56 + random_below(8)) : 6'(random_below(56));
    issue(request_of(op, agent, tag, set));
  endtask

  // Random traffic, mostly fills and lookups, in bursts
  task automatic traffic(input int count);
    int roll;
    for (int i = 0; i < count; i++) begin
      roll = random_below(100);
      if (roll < 20) begin
        idle(1 + random_below(3));
      end
      roll = random_below(100);
      if (roll < 45) random_request(FILL);
      else if (roll < 65) random_request(INV_PAGE);
      else if (roll < 80) random_request(INV_ASID);
      else if (roll < 86) random_request(SWITCH);
      else if (roll < 92) random_request(CLEAR);
      else if (roll < 94) random_request(FLUSH);
      else random_request(3'(6 + random_below(2)));
    end
    drain();
  endtask

  // Register ring write; the frame must come back with done set
  task automatic ring_write(input bit [7:0] address, input bit [7:0] data);
    bit [7:0] frame [3];
    int waited;
    frame[0] = {1'b1, 1'b0, 2'b00, NODE};
    frame[1] = address;
    frame[2] = data;
    fork
      begin
        for (int i = 0; i < 3; i++) begin
          @(negedge ring_clk);
          ring_in_valid = 1;
          ring_in_data = frame[i];
        end
        @(negedge ring_clk);
        ring_in_valid = 0;
        ring_in_data = 0;
      end
      begin
        waited = 0;
        @(negedge ring_clk);
        while (!ring_out_valid && waited < 20) begin
          @(negedge ring_clk);
          waited++;
        end
        if (!ring_out_valid) begin
          fail($sformatf("ring write of %02h never came back", address));
        end else begin
          if (ring_out_data !== {1'b1, 1'b1, 2'b00, NODE}) begin
            fail($sformatf("ring write of %02h returned byte 0 %02h", address, ring_out_data));
          end
          @(negedge ring_clk);
          @(negedge ring_clk);
          if (ring_out_data !== data) begin
            fail($sformatf("ring write of %02h returned data %02h", address, ring_out_data));
          end
        end
      end
    join
  endtask

  // Set INJECT_BIT and INJECT, then wait until the core copies have them
  task automatic arm(input int kind, input bit [5:0] position);
    idle(1);
    ring_write(8'h07, 8'(position));
    ring_write(8'h02, 8'(kind));
    repeat (8) @(posedge ring_clk);
    idle(1);
    model.inject = kind;
    model.inject_bit = position;
  endtask

  task automatic core_reset();
    $display("cycle %0d: core reset", cycle);
    idle(1);
    judging = 0;
    expected.delete();
    core_rst_n = 0;
    idle(5);
    core_rst_n = 1;
    model.core_reset();
    held_known = 0;
    idle(1);
    judging = 1;
    idle(1);
  endtask

  // Build the context pool
  task automatic make_pool();
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 6; t += 2) begin
        tags[k][t] = random_word();
        tags[k][t + 1] = t < 4 ? tags[k][t] ^ (22'd1 << random_below(22)) : 22'(random_word());
      end
    end
    sets[0] = 0;
    sets[1] = 127;
    sets[2] = 1 + random_below(63);
    sets[3] = 64 + random_below(63);
  endtask

  // Directed errors: a poisoned way, every way poisoned, corrected and uncorrectable bitmaps
  task automatic error_cases();
    int s;
    $display("cycle %0d: tag parity error in one way", cycle);
    s = sets[2];
    issue(request_of(FLUSH, 0, 0, 0));
    arm(INJECT_TAG, 6'(1 + random_below(22)));
    issue(request_of(FILL, 3, tags[2][0], s));
    issue(request_of(INV_PAGE, 0, tags[2][0], s));
    idle(4);
    issue(request_of(INV_PAGE, 0, tags[2][0], s));
    issue(request_of(FILL, 4, tags[2][0], s));
    idle(4);
    issue(request_of(INV_ASID, 0, tags[2][0], s));
    issue(request_of(FILL, 9, tags[2][2], s));
    drain();

    $display("cycle %0d: every way of a set poisoned", cycle);
    s = sets[3];
    for (int t = 0; t < 4; t++) begin
      arm(INJECT_TAG, t == 3 ? 6'd40 : 6'(t));
      issue(request_of(FILL, 6'(t), tags[3][t], s));
      idle(5);
    end
    issue(request_of(FILL, 7, tags[3][4], s));
    issue(request_of(FILL, 8, tags[3][4], s));
    issue(request_of(INV_PAGE, 0, tags[3][4], s));
    issue(request_of(INV_ASID, 0, tags[3][0], s));
    idle(2);
    issue(request_of(FLUSH, 0, 0, 0));
    issue(request_of(FILL, 8, tags[3][4], s));
    drain();

    $display("cycle %0d: corrected bitmap", cycle);
    s = sets[1];
    arm(INJECT_SINGLE, 6'd63);
    issue(request_of(FILL, 10, tags[1][0], s));
    idle(4);
    issue(request_of(INV_PAGE, 0, tags[1][0], s));
    idle(4);
    issue(request_of(FILL, 11, tags[1][0], s));
    issue(request_of(INV_PAGE, 0, tags[1][0], s));
    drain();

    $display("cycle %0d: uncorrectable bitmap in a lookup, a fill, a clear and a victim", cycle);
    arm(INJECT_DOUBLE, 6'd63);
    issue(request_of(FILL, 12, tags[1][1], s));
    idle(4);
    issue(request_of(INV_PAGE, 0, tags[1][1], s));
    issue(request_of(INV_PAGE, 0, tags[1][1], s));
    drain();
    arm(INJECT_DOUBLE, 6'd20);
    issue(request_of(FILL, 13, tags[1][1], s));
    idle(4);
    issue(request_of(FILL, 14, tags[1][1], s));
    idle(4);
    issue(request_of(INV_PAGE, 0, tags[1][1], s));
    drain();
    arm(INJECT_DOUBLE | INJECT_SINGLE, 6'd5);
    issue(request_of(FILL, 15, tags[1][2], s));
    issue(request_of(FILL, 16, tags[1][3], s));
    idle(4);
    issue(request_of(INV_ASID, 0, tags[1][3], s));
    issue(request_of(INV_ASID, 0, tags[1][2], s));
    drain();
    arm(INJECT_DOUBLE, 6'd30);
    for (int t = 0; t < 4; t++) begin
      issue(request_of(FILL, 6'(20 + t), tags[1][t], s));
    end
    idle(5);
    for (int t = 4; t < 6; t++) begin
      issue(request_of(FILL, 6'(30 + t), tags[1][t], s));
      idle(4);
    end
    issue(request_of(FILL, 40, tags[1][0], s));
    issue(request_of(FILL, 41, tags[1][1], s));
    drain();
  endtask

  // Random traffic with an error armed now and then
  task automatic error_traffic(input int rounds);
    int kinds [3] = '{INJECT_TAG, INJECT_SINGLE, INJECT_DOUBLE};
    for (int r = 0; r < rounds; r++) begin
      arm(kinds[random_below(3)], 6'(random_below(64)));
      traffic(60);
    end
  endtask

  // Watchdogs, one limit per test in core or in ring cycles
  function automatic void watchdog(longint limit, string unit);
    $display("ERROR cycle %0d: watchdog: %s ran past its limit of %0d %s (ring cycle %0d)", cycle, tests, limit, unit,
             ring_cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge core_clk) begin
    if (cycle_limit > 0 && cycle > cycle_limit) begin
      watchdog(cycle_limit, "core cycles");
    end
  end

  always @(posedge ring_clk) begin
    if (ring_cycle_limit > 0 && ring_cycle > ring_cycle_limit) begin
      watchdog(ring_cycle_limit, "ring cycles");
    end
  end

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);

    // Random traffic is paced by the core, the errors mostly by the ring
    // writes that arm them
    case (tests)
      "random": cycle_limit = 84000;
      "errors": ring_cycle_limit = 6000;
      default: cycle_limit = 10000;
    endcase
    model = new(BANK_ID);
    make_pool();

    // Both resets low, scan low, the ring idle
    judging = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    req_valid = 0;
    req_data = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1;
    repeat (2) @(posedge ring_clk);
    idle(4);
    core_rst_n = 1;
    idle(1);
    judging = 1;
    idle(1);

    $display("running %s with seed %0d", tests, seed);
    if (tests == "random") begin
      traffic(20000);
      core_reset();
      traffic(20000);
    end else if (tests == "errors") begin
      error_cases();
      error_traffic(150);
    end else begin
      fail($sformatf("unknown test %s", tests));
    end
    drain();

    $display("%0d requests, %0d responses: %0d hits, %0d evictions, %0d errors, %0d poisoned ways, %0d corrected, %0d uncorrectable",
             requests, responses, model.hits, model.evictions, model.errors, model.poisonings,
             model.corrections, model.uncorrectables);
    $display("%s took %0d core cycles and %0d ring cycles", tests, cycle, ring_cycle);
    $display("FIGURE cycles %0d", cycle);
    if (failures != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule

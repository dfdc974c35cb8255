// Invalidation hub testbench

`timescale 1ns / 1ps

module hub_tb;

  import hub_ref_pkg::*;
  import hub_mesh_pkg::*;

  // Clocks and resets
  real  period_ns = 0.909;
  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 0;
  logic ring_rst_n = 0;

  // Mesh ports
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

  // Ring and test ports
  logic         ring_in_valid = 0;
  logic [7:0]   ring_in_data = 0;
  wire          ring_out_valid;
  wire  [7:0]   ring_out_data;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [3:0]   scan_in = 0;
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
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Bench state
  hub_ref     model;
  mesh_model  mesh;
  agent_pool  pool;
  string      test_name;
  string      test_list;
  int         seed_value;
  longint     cycle;
  longint     cycle_limit;
  longint     ring_cycle_limit;
  longint     test_start_cycle;
  longint     test_start_ring_cycle;
  longint     longest_quiet;
  longint     longest_quiet_cycle;
  longint     reset_assert_cycle;
  longint     rest_cycle;
  event       step_done;
  bit         finished;

  // Traffic generators, run once per cycle
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_FILLS = 1;
  localparam int TRAFFIC_INVALIDATIONS = 2;
  localparam int TRAFFIC_EVICTIONS = 3;
  localparam int TRAFFIC_MIXED = 4;
  localparam int TRAFFIC_WALKERS = 5;
  localparam int TRAFFIC_SWEEP = 6;
  localparam int TRAFFIC_LOOKUPS = 7;
  localparam int TRAFFIC_PLANNED = 8;
  localparam int TRAFFIC_STREAM = 9;
  int         traffic_kind;
  bit [3:0]   traffic_op = OP_INV_PAGE;
  int         traffic_count [PORTS];
  int         mixed_sync_percent;
  int         walker_set;
  int         walker_bank;
  int         filled_contexts [PORTS][$];
  bit [31:0]  sweep_contexts [BANKS][$];

  // Clocks: the core clock takes the period from the plusarg
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #4.0 ring_clk = ~ring_clk;
  end

  // Core cycle: sample, model, drive
  always @(negedge core_clk) begin
    cycle++;
    now = cycle;
    if (mesh != null && !finished) begin
      step();
    end
    -> step_done;
  end

  function automatic longint max3(longint a, longint b, longint c);
    longint value;
    value = a > b ? a : b;
    return value > c ? value : c;
  endfunction

  function automatic void step();
    longint quiet;
    for (int p = 0; p < PORTS; p++) begin
      mesh.in_req_credit[p] = req_credit[p];
      mesh.in_ack_credit[p] = ack_credit[p];
      mesh.in_inv_valid[p] = inv_valid[p];
      mesh.in_inv_data[p] = inv_data[p];
      mesh.in_cpl_valid[p] = cpl_valid[p];
      mesh.in_cpl_data[p] = cpl_data[p];
    end

    // Outputs stay low while the core reset is asserted
    if (core_rst_n !== 1'b1) begin
      if (cycle > reset_assert_cycle + 1) begin
        for (int p = 0; p < PORTS; p++) begin
          if (req_credit[p] !== 1'b0 || ack_credit[p] !== 1'b0 || inv_valid[p] !== 1'b0 || cpl_valid[p] !== 1'b0) begin
            fail($sformatf("port %0d: credit or valid output high during core reset", p));
          end
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        req_valid[p] = 0;
        req_data[p] = 0;
        inv_credit[p] = 0;
        cpl_credit[p] = 0;
      end
      return;
    end

    mesh.step();
    pool.tick();
    traffic();
    mesh.ingress();
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = mesh.out_req_valid[p];
      req_data[p] = mesh.out_req_data[p];
      inv_credit[p] = mesh.out_inv_credit[p];
      cpl_credit[p] = mesh.out_cpl_credit[p];
    end

    // Watchdogs
    if (cycle_limit > 0 && cycle - test_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: %s ran past its limit of %0d core cycles (cycle %0d)", test_name, cycle_limit, cycle));
      end_run();
    end
    if (model.unresolved() == 0) begin
      rest_cycle = cycle;
    end
    quiet = cycle - max3(mesh.last_output_cycle, rest_cycle, reset_assert_cycle);
    if (model.unresolved() > 0 && quiet > longest_quiet) begin
      longest_quiet = quiet;
      longest_quiet_cycle = cycle;
    end
    if (model.unresolved() > 0 && quiet > 4000) begin
      fail($sformatf("watchdog: no message from the hub for 4000 core cycles while requests wait (%s)",
                     model.waiting_text()));
      end_run();
    end
    if (error_count > error_limit) begin
      end_run();
    end
  endfunction

  function automatic void end_run();
    if (finished) begin
      return;
    end
    finished = 1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", error_count, test_name);
    end
    $finish(0);
  endfunction

  // Register ring: bytes go out and frames come back on ring_clk
  typedef struct {
    int        length;
    bit [31:0] bytes;
    int        first_cycle;
  } ring_frame_t;

  int          ring_cycle;
  int          ring_reset_cycle;
  int          release_ring_cycle;
  bit [9:0]    ring_tx[$];
  int          ring_start_cycle;
  ring_frame_t ring_frames[$];
  int          collect_length;
  bit [31:0]   collect_bytes;
  int          collect_cycle;
  bit          ring_start_record;
  real         ring_start_times[$];
  int          top_writes;

  always @(negedge ring_clk) begin
    bit [9:0] entry;
    ring_frame_t frame;
    ring_cycle++;
    if (!finished && ring_cycle_limit > 0 && ring_cycle - test_start_ring_cycle > ring_cycle_limit) begin
      fail($sformatf("watchdog: %s ran past its limit of %0d ring cycles (ring cycle %0d, cycle %0d)", test_name,
                     ring_cycle_limit, ring_cycle, cycle));
      end_run();
    end
    if (ring_rst_n !== 1'b1) begin
      if (ring_cycle > ring_reset_cycle + 1 && ring_out_valid === 1'b1) begin
        fail("ring_out_valid high during ring reset");
      end
      collect_length = 0;
      top_writes = 0;
    end else if (ring_out_valid === 1'b1) begin
      if (collect_length == 0) begin
        collect_bytes = 0;
        collect_cycle = ring_cycle;
      end
      if (collect_length < 4) begin
        collect_bytes = {collect_bytes[23:0], ring_out_data};
      end
      collect_length = collect_length + 1;
    end else if (collect_length > 0) begin
      frame.length = collect_length;
      frame.bytes = collect_length < 4 ? collect_bytes << (8 * (4 - collect_length)) : collect_bytes;
      frame.first_cycle = collect_cycle;
      ring_frames.push_back(frame);
      collect_length = 0;
    end

    // Drive the next byte; bit 9 marks the first byte of a frame
    entry = 0;
    if (ring_tx.size() > 0) begin
      entry = ring_tx.pop_front();
    end
    ring_in_valid = entry[8];
    ring_in_data = entry[7:0];
    if (entry[9]) begin
      ring_start_cycle = ring_cycle;
    end
    if (entry[9] && ring_start_record) begin
      ring_start_times.push_back($realtime);
    end
    if (verbose && (ring_in_valid || ring_out_valid === 1'b1)) begin
      $display("ring cycle %0d: in %0d %02h out %0d %02h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
  end

  bit ring_latency_check = 1;

  task automatic ring_frame(input bit [7:0] byte0, input bit [7:0] byte1, input bit [7:0] byte2, input int count,
                            output ring_frame_t result, output bit received);
    int sent_cycle;
    int waited;
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
    end
    ring_frames.delete();
    ring_tx.push_back({2'b11, byte0});
    if (count > 1) begin
      ring_tx.push_back({2'b01, byte1});
    end
    if (count > 2) begin
      ring_tx.push_back({2'b01, byte2});
    end
    ring_tx.push_back(10'b0);
    ring_tx.push_back(10'b0);
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
    end
    sent_cycle = ring_start_cycle;
    waited = 0;
    received = 0;
    while (ring_frames.size() == 0 && waited < 24) begin
      @(negedge ring_clk);
      waited++;
    end
    #1;
    if (ring_frames.size() > 0) begin
      result = ring_frames.pop_front();
      received = 1;
      if (ring_latency_check && result.first_cycle - sent_cycle != 9) begin
        fail($sformatf("ring frame left %0d ring cycles after it entered, not 9", result.first_cycle - sent_cycle));
      end
    end
  endtask

  task automatic ring_access(input bit write, input int node, input bit [7:0] address, input bit [7:0] data,
                             output bit [7:0] value);
    ring_frame_t result;
    bit received;
    bit [7:0] byte0;
    byte0 = {write, 3'b000, node[3:0]};
    if (write && node == 0 && address >= 8'h01 && address <= 8'h03) begin
      top_writes++;
    end
    ring_frame(byte0, address, data, 3, result, received);
    value = 0;
    if (!received) begin
      fail($sformatf("ring %s of node %0d address %02h: no frame came back", write ? "write" : "read", node, address));
      return;
    end
    if (result.length != 3) begin
      fail($sformatf("ring frame came back with %0d bytes", result.length));
    end
    if (result.bytes[31:24] != (byte0 | 8'h40) || result.bytes[23:16] != address) begin
      fail($sformatf("ring %s of node %0d address %02h came back as %02h %02h, expected done set",
                     write ? "write" : "read", node, address, result.bytes[31:24], result.bytes[23:16]));
    end
    if (write && result.bytes[15:8] != data) begin
      fail($sformatf("ring write of node %0d address %02h changed its data byte to %02h", node, address, result.bytes[15:8]));
    end
    value = result.bytes[15:8];
  endtask

  task automatic ring_write(input int node, input bit [7:0] address, input bit [7:0] data);
    bit [7:0] value;
    ring_access(1, node, address, data, value);
  endtask

  task automatic ring_read(input int node, input bit [7:0] address, output bit [7:0] value);
    ring_access(0, node, address, 8'h00, value);
  endtask

  task automatic ring_expect(input int node, input bit [7:0] address, input bit [7:0] expected, input bit [7:0] mask,
                             input string what);
    bit [7:0] value;
    ring_read(node, address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s: node %0d register %02h reads %02h, expected %02h (mask %02h)",
                     what, node, address, value, expected, mask));
    end
  endtask

  // Waiting
  task automatic wait_cycles(input int count);
    repeat (count) @(step_done);
  endtask

  task automatic wait_quiet(input int extra, input int limit);
    int waited;
    waited = 0;
    while (!(mesh.idle() && pool.idle() && model.unresolved() == 0)) begin
      @(step_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("hub did not come to rest within %0d cycles (%0d operations open, %s)", limit, model.unresolved(),
                       model.waiting_text()));
        break;
      end
    end
    wait_cycles(extra);
  endtask

  task automatic wait_sync(input sync_req s, input int limit);
    int waited;
    waited = 0;
    while (!s.done && waited < limit) begin
      @(step_done);
      waited++;
    end
    if (!s.done) begin
      fail($sformatf("sync of agent %0d tag %02h not done within %0d cycles", s.agent, s.tag, limit));
    end
  endtask

  task automatic sync_and_wait(input int agent);
    sync_req s;
    s = pool.send_sync(agent);
    wait_sync(s, 6000);
  endtask

  // Wait until every eviction shadow entry was followed by a completed sync, then
  // give the hub time to clear the epochs
  task automatic settle_shadow();
    int waited;
    waited = 0;
    while (model.shadow_open() > 0 && waited < 4000) begin
      @(step_done);
      waited++;
    end
    wait_quiet(200, 4000);
    model.settle();
  endtask

  // Contexts placed in a bank and set under the current seed
  function automatic bit [31:0] context_at(int bank, int set, int n);
    bit [15:0] vmid;
    bit [5:0] high;
    vmid = 16'h0040 + 16'(n) * 16'd97;
    high = 6'(n + 1);
    return {vmid, asid_for(bank, set, vmid, high, model.seed)};
  endfunction

  function automatic fill_rec fill_at(int agent, int bank, int set, int n, int page);
    bit [31:0] context_id;
    context_id = context_at(bank, set, n);
    return pool.report_fill(agent, context_id[31:16], context_id[15:0], 36'(page));
  endfunction

  function automatic op_rec invalidate_at(int agent, bit [3:0] op, int bank, int set, int n, int page);
    bit [31:0] context_id;
    context_id = context_at(bank, set, n);
    return pool.send_invalidation(agent, op, context_id[31:16], context_id[15:0], 36'(page));
  endfunction

  // Expect exact targets once the shadow is empty
  task automatic expect_targets(input int agent, input bit [3:0] op, input int bank, input int set, input int n,
                                input int page, input bit [55:0] expected, input string what);
    op_rec r;
    r = invalidate_at(agent, op, bank, set, n, page);
    wait_quiet(5, 3000);
    if (expected == 0) begin
      if (r.message_seen) begin
        fail($sformatf("%s: expected no message, got targets %014h", what, r.targets_seen));
      end
    end else if (!r.message_seen || r.targets_seen != expected) begin
      fail($sformatf("%s: expected targets %014h, got %s %014h", what, expected,
                     r.message_seen ? "" : "no message", r.targets_seen));
    end
  endtask

  function automatic bit [55:0] agent_bits(int a, int b = -1, int c = -1, int d = -1);
    bit [55:0] value;
    value = 0;
    value[a] = 1;
    if (b >= 0) value[b] = 1;
    if (c >= 0) value[c] = 1;
    if (d >= 0) value[d] = 1;
    return value;
  endfunction

  // Core and ring resets
  task automatic release_core_reset();
    @(step_done);
    #(period_ns * 0.2);
    core_rst_n = 1;
    mesh.reset_released(cycle);
  endtask

  task automatic begin_core_reset();
    @(step_done);
    #(period_ns * 0.3);
    core_rst_n = 0;
    reset_assert_cycle = cycle;
    $display("cycle %0d: core reset asserted", cycle);
    model.core_reset();
    mesh.core_reset();
    pool.core_reset();
  endtask

  task automatic assert_core_reset(input int low_cycles);
    begin_core_reset();
    wait_cycles(low_cycles);
    release_core_reset();
    $display("cycle %0d: core reset released", cycle);
  endtask

  task automatic wait_restarted(input int limit);
    int waited;
    waited = 0;
    while (!(pool.all_answered() && mesh.idle()) && waited < limit) begin
      @(step_done);
      waited++;
    end
    if (!pool.all_answered()) begin
      fail("agents did not all answer the restart");
    end
  endtask

  // Release both resets, the ring first
  task automatic release_resets();
    mesh.core_reset();
    pool.core_reset();
    reset_assert_cycle = 0;
    wait_cycles(4);
    // Hold the ring reset across three ring clock edges, so that the reset
    // synchronizer clears even from an arbitrary power-up state
    repeat (3) @(posedge ring_clk);
    #(1.1);
    ring_rst_n = 1;
    wait_cycles(3);
    release_core_reset();
    release_ring_cycle = ring_cycle;
  endtask

  // Wait until the ring copies of core state have had their first refresh
  task automatic wait_ring_copies();
    while (ring_cycle < release_ring_cycle + 70) begin
      @(negedge ring_clk);
    end
  endtask

  task automatic start_hub();
    bit [7:0] value;
    $display("cycle %0d: starting %s", cycle, test_name);
    release_resets();

    // Before its first refresh a ring copy of core state reads 0
    if (test_name == "broadcast") begin
      repeat (4) @(negedge ring_clk);
      ring_read(0, 8'h04, value);
      $display("cycle %0d: STATUS reads %02h within 16 ring cycles of the reset release", cycle, value);
      if (value != 0 && !value[0]) begin
        fail($sformatf("STATUS within 16 ring cycles of the reset release reads %02h, neither 0 nor broadcast mode", value));
      end
    end
    wait_restarted(2000);
    wait_ring_copies();
    ring_expect(0, 8'h04, 8'h01, 8'h01, "broadcast mode after reset");
    ring_expect(0, 8'h01, 8'h00, 8'h01, "CONTROL reads broadcast mode after reset");
  endtask

  // Mode changes through the ring
  task automatic set_filter(input bit on);
    model.mode_uncertain = 1;
    ring_write(0, 8'h01, {7'b0, on});
    wait_cycles(40);
    model.filter = on;
    model.mode_uncertain = 0;
    ring_expect(0, 8'h04, {7'b0, !on}, 8'h01, "broadcast mode bit after a CONTROL write");
    ring_expect(0, 8'h01, {7'b0, on}, 8'h03, "CONTROL after a CONTROL write");
  endtask

  task automatic leave_broadcast(input int requester);
    void'(pool.send_invalidation(requester, OP_INV_ALL, 0, 0, 0));
    sync_and_wait(requester);
    set_filter(1);
    $display("cycle %0d: filtering", cycle);
  endtask

  // A flush returns the core to broadcast mode; control is the byte written with FLUSH
  task automatic flush_table(input bit [7:0] control = 8'h02);
    model.mode_uncertain = 1;
    ring_write(0, 8'h01, control | 8'h02);
    wait_cycles(60);
    model.flush();
    model.mode_uncertain = 0;
    ring_expect(0, 8'h04, 8'h01, 8'h03, "STATUS after a flush");
    ring_expect(0, 8'h01, 8'h00, 8'h03, "CONTROL after a flush");
  endtask

  task automatic change_seed(input bit [9:0] value, input int requester);
    wait_quiet(10, 4000);
    flush_table();
    ring_write(0, 8'h02, value[7:0]);
    ring_write(0, 8'h03, {6'b0, value[9:8]});
    wait_cycles(40);
    model.seed = value;
    leave_broadcast(requester);
  endtask

  // Inject an error in a bank and return once it is armed
  task automatic inject(input int bank, input int kind);
    ring_write(1 + bank, 8'h02, 8'(kind));
    wait_cycles(40);
    ring_expect(1 + bank, 8'h02, 8'(kind), 8'h07, "INJECT waits for its write");
    model.inject_pending[bank] |= kind;
  endtask

  // The seed in use: an injected error lands in the bank that the seed gives
  task automatic check_seed_bank(input int bank, input int agent, input string what);
    bit [7:0] previous;
    bit [7:0] value;
    ring_read(1 + bank, 8'h03, previous);
    inject(bank, INJECT_SINGLE);
    void'(fill_at(agent, bank, 90, 11, 3));
    wait_quiet(5, 2000);
    ring_expect(1 + bank, 8'h02, 8'h00, 8'h07, {what, ": injected error written in the seed's bank"});
    expect_targets(agent, OP_INV_PAGE, bank, 90, 11, 3, agent_bits(agent), {what, ": corrected bitmap"});
    wait_cycles(60);
    ring_read(1 + bank, 8'h03, value);
    if (value != previous + 1) begin
      fail($sformatf("%s: CORRECTED of bank %0d went from %0d to %0d", what, bank, previous, value));
    end
  endtask

  // Traffic generators
  function automatic int port_agent(int p);
    int a;
    a = 14 * p + random_below(14);
    return a;
  endfunction

  function automatic void traffic();
    case (traffic_kind)
      TRAFFIC_FILLS: traffic_fills();
      TRAFFIC_INVALIDATIONS: traffic_invalidations();
      TRAFFIC_EVICTIONS: traffic_evictions();
      TRAFFIC_MIXED: traffic_mixed();
      TRAFFIC_WALKERS: traffic_walkers();
      TRAFFIC_SWEEP: traffic_sweep();
      TRAFFIC_LOOKUPS: traffic_lookups();
      TRAFFIC_PLANNED: traffic_planned();
      TRAFFIC_STREAM: traffic_stream();
      default: ;
    endcase
  endfunction

  // Each port alternates between its own two banks, so the four ports meet four banks
  function automatic void traffic_fills();
    for (int p = 0; p < PORTS; p++) begin
      while (mesh.request_queue[p].size() < 6) begin
        int a;
        int bank;
        int set;
        int n;
        a = port_agent(p);
        if (pool.outstanding_fills(a) > 40) begin
          break;
        end
        bank = 2 * p + (traffic_count[p] % 2);
        traffic_count[p]++;
        set = random_below(SETS);
        n = random_below(2);
        filled_contexts[p].push_back((bank << 16) | (set << 8) | n);
        void'(fill_at(a, bank, set, n, random_below(8)));
      end
    end
  endfunction

  function automatic void traffic_invalidations();
    for (int p = 0; p < PORTS; p++) begin
      while (mesh.request_queue[p].size() < 6) begin
        int choice;
        choice = filled_contexts[p][random_below(filled_contexts[p].size())];
        void'(invalidate_at(port_agent(p), traffic_op, choice >> 16, (choice >> 8) & 255, choice & 255, random_below(8)));
      end
    end
  endfunction

  // Invalidations by page of contexts that no agent reported, all in bank 0, so that
  // the bank takes one lookup in every cycle
  function automatic void traffic_lookups();
    for (int p = 0; p < PORTS; p++) begin
      while (mesh.request_queue[p].size() < 4) begin
        void'(invalidate_at(port_agent(p), OP_INV_PAGE, 0, random_below(SETS), 40 + random_below(8), 0));
      end
    end
  endfunction

  // Seven contexts per set in four sets of each port's banks
  function automatic void traffic_evictions();
    for (int p = 0; p < PORTS; p++) begin
      while (mesh.request_queue[p].size() < 4) begin
        int a;
        int bank;
        int choice;
        a = port_agent(p);
        bank = 2 * p + (traffic_count[p] % 2);
        traffic_count[p]++;
        choice = random_below(100);
        if (choice < 80) begin
          if (pool.outstanding_fills(a) > 24) begin
            break;
          end
          void'(fill_at(a, bank, 40 + random_below(4), random_below(7), random_below(4)));
        end else if (choice < 97) begin
          void'(invalidate_at(a, OP_INV_PAGE, bank, 40 + random_below(4), random_below(7), random_below(4)));
        end else begin
          void'(pool.send_sync(a));
        end
      end
    end
  endfunction

  // Shared contexts: three per set in set 0 and six in set 1 of every bank. Fills and
  // invalidations by ASID of a set come from its owner port only, other lookups from any port.
  function automatic int owner_port(int bank, int set);
    return bank % PORTS;
  endfunction

  function automatic void traffic_mixed();
    for (int p = 0; p < PORTS; p++) begin
      if (mesh.request_queue[p].size() < 3) begin
        int a;
        int bank;
        int set;
        int n;
        int choice;
        bit [31:0] context_id;
        a = port_agent(p);
        choice = random_below(100);
        bank = random_below(BANKS);
        set = random_below(2);
        if (choice < 55 || (choice >= 75 && choice < 83) || choice >= 86 + mixed_sync_percent) begin
          bank = p + PORTS * random_below(2);
        end
        n = random_below(set == 0 ? 3 : 6);
        context_id = context_at(bank, set, n);
        if (choice < 55) begin
          if (pool.outstanding_fills(a) < 12) begin
            void'(pool.report_fill(a, context_id[31:16], context_id[15:0], 36'(random_below(4))));
          end
        end else if (choice < 75) begin
          void'(pool.send_invalidation(a, OP_INV_PAGE, context_id[31:16], context_id[15:0], 36'(random_below(4))));
        end else if (choice < 83) begin
          void'(pool.send_invalidation(a, OP_INV_ASID, context_id[31:16], context_id[15:0], 36'(random_below(4))));
        end else if (choice < 85) begin
          void'(pool.send_invalidation(a, OP_INV_VMID, context_id[31:16], 0, 0));
        end else if (choice < 86) begin
          void'(pool.send_invalidation(a, OP_INV_ALL, 0, 0, 0));
        end else if (choice < 86 + mixed_sync_percent) begin
          void'(pool.send_sync(a));
        end else if (choice < 98) begin
          void'(pool.report_fill(a, context_id[31:16], context_id[15:0], 36'(random_below(4))));
        end else begin
          pool.send_raw(a, ingress_word(random_below(2) ? 4'h0 : 4'h7, a, 16'h1234, 16'h5678, 0, 0), 0);
        end
      end
    end
  endfunction

  // Five agents of port 1 keep filling five contexts that share one set
  function automatic void traffic_walkers();
    for (int i = 0; i < 5; i++) begin
      int a;
      a = 14 + i;
      if (pool.outstanding_fills(a) == 0) begin
        void'(fill_at(a, walker_bank, walker_set, i, i));
      end
    end
  endfunction

  // Random contexts for every set of a bank: nine per set, so that each set evicts
  // ways 0, 2, 1, 3 and 0 again and every pseudo-LRU bit is read at both values
  function automatic void plan_sweep(int bank, int rounds);
    bit [31:0] planned [SETS][$];
    sweep_contexts[bank].delete();
    for (int round = 0; round < rounds; round++) begin
      for (int set = 0; set < SETS; set++) begin
        bit [15:0] vmid;
        bit [5:0] high;
        bit [31:0] context_id;
        bit fresh;
        do begin
          vmid = 16'(random_next());
          high = 6'(random_next());
          context_id = {vmid, asid_for(bank, set, vmid, high, model.seed)};
          fresh = 1;
          foreach (planned[set][i]) begin
            if (planned[set][i] == context_id) begin
              fresh = 0;
            end
          end
        end while (!fresh);
        planned[set].push_back(context_id);
        sweep_contexts[bank].push_back(context_id);
      end
    end
  endfunction

  // Each port fills its own two banks, so no bank sees two ports
  function automatic void traffic_sweep();
    for (int p = 0; p < PORTS; p++) begin
      while (mesh.request_queue[p].size() < 6) begin
        int a;
        int bank;
        bit [31:0] context_id;
        a = port_agent(p);
        if (pool.outstanding_fills(a) > 24) begin
          break;
        end
        bank = p + PORTS * (traffic_count[p] % 2);
        if (sweep_contexts[bank].size() == 0) begin
          bank = bank ^ PORTS;
        end
        if (sweep_contexts[bank].size() == 0) begin
          break;
        end
        traffic_count[p]++;
        context_id = sweep_contexts[bank].pop_front();
        void'(pool.report_fill(a, context_id[31:16], context_id[15:0], 36'(random_below(4))));
      end
    end
  endfunction

  function automatic bit sweep_done();
    for (int b = 0; b < BANKS; b++) begin
      if (sweep_contexts[b].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Tests

  task automatic test_workload();
    longint start_acks;
    longint start_invalidations;
    longint fills_window;
    longint invals_window;
    longint start_dispatched;
    longint asid_window;
    start_hub();
    leave_broadcast(0);
    pool.walk_min = 2;
    pool.walk_max = 6;

    // Fills: each port one per cycle, four distinct banks in every cycle
    $display("cycle %0d: sustained fills", cycle);
    traffic_kind = TRAFFIC_FILLS;
    wait_cycles(400);
    start_acks = mesh.fill_acks;
    wait_cycles(1000);
    fills_window = mesh.fill_acks - start_acks;
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(20, 4000);
    $display("FIGURE fills_per_cycle %0.3f", real'(fills_window) / 1000.0);

    // Invalidations by page on the recorded contexts from every port
    $display("cycle %0d: sustained invalidations", cycle);
    traffic_kind = TRAFFIC_INVALIDATIONS;
    wait_cycles(300);
    start_invalidations = mesh.invalidations;
    wait_cycles(1000);
    invals_window = mesh.invalidations - start_invalidations;
    traffic_kind = TRAFFIC_NONE;
    for (int p = 0; p < PORTS; p++) begin
      void'(pool.send_sync(14 * p + 3));
    end
    wait_quiet(20, 6000);
    $display("FIGURE invals_per_cycle %0.3f", real'(invals_window) / 1000.0);

    // Invalidations by ASID of recorded entries, which close an epoch every few dozen
    $display("cycle %0d: sustained invalidations by ASID", cycle);
    traffic_op = OP_INV_ASID;
    traffic_kind = TRAFFIC_INVALIDATIONS;
    wait_cycles(300);
    start_dispatched = model.dispatched_total;
    wait_cycles(1000);
    asid_window = model.dispatched_total - start_dispatched;
    traffic_kind = TRAFFIC_NONE;
    traffic_op = OP_INV_PAGE;
    for (int p = 0; p < PORTS; p++) begin
      void'(pool.send_sync(14 * p + 4));
    end
    wait_quiet(20, 6000);
    settle_shadow();
    $display("FIGURE asid_invals_per_cycle %0.3f", real'(asid_window) / 1000.0);
    if (asid_window < 900) begin
      fail($sformatf("a stream of invalidations by ASID ran at %0.3f per cycle, more than a few per cent below one",
                     real'(asid_window) / 1000.0));
    end
    $display("cycle %0d: %0d fills acknowledged, %0d invalidations, %0d walks cancelled, %0d ownership checks",
             cycle, mesh.fill_acks, mesh.invalidations, pool.cancels, pool.checks_made);
  endtask

  task automatic test_latency();
    longint ack_cycles [PORTS][$];
    longint last_acks;
    int latency [2][2];
    int fill_latency [2];
    bit [31:0] near_context;
    bit [31:0] far_context;

    // Back-to-back fills to the nearest and the farthest bank, once the agents have restarted
    $display("cycle %0d: starting %s", cycle, test_name);
    release_resets();
    wait_restarted(2000);
    wait_quiet(5, 2000);
    for (int i = 0; i < 24; i++) begin
      void'(fill_at(i % 14, 0, i, 0, 1));
      void'(fill_at(42 + (i % 14), 7, i, 0, 1));
    end
    last_acks = 0;
    for (int c = 0; c < 120; c++) begin
      @(step_done);
      for (int p = 0; p < PORTS; p++) begin
        if (cpl_valid[p] === 1'b1) begin
          ack_cycles[p].push_back(cycle);
        end
      end
    end
    for (int i = 1; i < ack_cycles[0].size(); i++) begin
      if (ack_cycles[0][i] != ack_cycles[0][i - 1] + 1) begin
        fail($sformatf("back-to-back fills to bank 0: acknowledgment %0d came %0d cycles after the previous one",
                       i, ack_cycles[0][i] - ack_cycles[0][i - 1]));
      end
    end
    for (int i = 1; i < ack_cycles[3].size(); i++) begin
      if (ack_cycles[3][i] != ack_cycles[3][i - 1] + 1) begin
        fail($sformatf("back-to-back fills to bank 7: acknowledgment %0d came %0d cycles after the previous one",
                       i, ack_cycles[3][i] - ack_cycles[3][i - 1]));
      end
    end
    if (ack_cycles[0].size() != 24 || ack_cycles[3].size() != 24) begin
      fail($sformatf("back-to-back fills: %0d and %0d of 24 acknowledged on ports 0 and 3",
                     ack_cycles[0].size(), ack_cycles[3].size()));
    end
    wait_quiet(20, 2000);
    leave_broadcast(0);

    // One fill acknowledgment at a time, to bank 0 and bank 7
    for (int far = 0; far < 2; far++) begin
      fill_rec f;
      f = fill_at(5 + far, far ? 7 : 0, 60, 1, 9);
      wait_quiet(20, 2000);
      fill_latency[far] = int'(f.request.cpl_cycle - (f.request.sent_cycle + 1));
      $display("cycle %0d: fill acknowledgment from bank %0d: %0d cycles", cycle, far ? 7 : 0, fill_latency[far]);
      if (fill_latency[far] != 12) begin
        fail($sformatf("fill acknowledgment from bank %0d after %0d cycles, not 12", far ? 7 : 0, fill_latency[far]));
      end
    end

    // One invalidation at a time, from ports 0 and 3, to bank 0 and bank 7
    for (int source = 0; source < 2; source++) begin
      for (int far = 0; far < 2; far++) begin
        op_rec r;
        r = invalidate_at(source == 0 ? 1 : 43, OP_INV_PAGE, far ? 7 : 0, 60, 1, 9);
        wait_quiet(20, 2000);
        latency[source][far] = int'(r.message_cycle - (r.sent_cycle + 1));
        $display("cycle %0d: port %0d to bank %0d: %0d cycles", cycle, source == 0 ? 0 : 3, far ? 7 : 0,
                 latency[source][far]);
        if (latency[source][far] != 11) begin
          fail($sformatf("latency from port %0d to bank %0d is %0d cycles, not 11",
                         source == 0 ? 0 : 3, far ? 7 : 0, latency[source][far]));
        end
      end
    end
    $display("FIGURE latency_near_cycles %0d", latency[0][0]);
    $display("FIGURE latency_far_cycles %0d", latency[0][1]);
    $display("FIGURE fill_ack_cycles %0d", fill_latency[1]);
  endtask

  task automatic test_syncs();
    bit [31:0] slow_context;
    sync_req blocked_syncs[$];
    start_hub();
    leave_broadcast(0);

    // Slow agents and mixed traffic with syncs from several requesters
    $display("cycle %0d: syncs with slow agents", cycle);
    for (int a = 20; a < 28; a++) begin
      pool.ack_delay_min[a] = 100;
      pool.ack_delay_max[a] = 400;
    end
    for (int a = 44; a < 48; a++) begin
      pool.ack_delay_min[a] = 30;
      pool.ack_delay_max[a] = 120;
    end
    mixed_sync_percent = 10;
    traffic_kind = TRAFFIC_MIXED;
    wait_cycles(2500);
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(50, 8000);
    settle_shadow();

    // Acknowledgments of one sync from all four ports in one cycle
    $display("cycle %0d: acknowledgments from four ports at once", cycle);
    for (int a = 0; a < AGENTS; a++) begin
      pool.ack_delay_min[a] = 6;
      pool.ack_delay_max[a] = 6;
    end
    void'(pool.send_invalidation(2, OP_INV_ALL, 0, 0, 0));
    sync_and_wait(2);

    // Fill the tracker: twelve syncs wait for one slow agent
    $display("cycle %0d: tracker full", cycle);
    pool.ack_delay_min[21] = 1500;
    pool.ack_delay_max[21] = 1500;
    slow_context = context_at(5, 77, 0);
    void'(pool.report_fill(21, slow_context[31:16], slow_context[15:0], 0));
    for (int i = 0; i < 4; i++) begin
      void'(fill_at(42 + i, 6, 30, i, 0));
    end
    wait_quiet(10, 2000);
    for (int p = 0; p < 3; p++) begin
      for (int i = 0; i < 4; i++) begin
        void'(pool.send_invalidation(14 * p + i, OP_INV_PAGE, slow_context[31:16], slow_context[15:0], 0));
        blocked_syncs.push_back(pool.send_sync(14 * p + i));
      end
    end
    wait_cycles(60);
    void'(pool.send_invalidation(5, OP_INV_PAGE, slow_context[31:16], slow_context[15:0], 0));
    blocked_syncs.push_back(pool.send_sync(6));
    wait_cycles(100);
    ring_expect(0, 8'h06, 8'd12, 8'hff, "TRACKER with twelve requester syncs");
    if (model.sent[0].size() == 0) begin
      fail("a thirteenth requester sync left the request buffer while the tracker was full");
    end

    // A hub sync still goes out: evict on port 3, whose requests are free
    void'(fill_at(50, 6, 30, 4, 0));
    wait_cycles(300);
    foreach (blocked_syncs[i]) begin
      if (blocked_syncs[i].done) begin
        fail("a sync completed before the slow agent acknowledged it");
      end
    end
    wait_quiet(50, 6000);
    foreach (blocked_syncs[i]) begin
      if (!blocked_syncs[i].done) begin
        fail("a sync of the full tracker never completed");
      end
    end
    pool.ack_delay_min[21] = 1;
    pool.ack_delay_max[21] = 4;
    ring_expect(0, 8'h05, 8'd0, 8'hff, "INFLIGHT at rest");
    ring_expect(0, 8'h06, 8'd0, 8'hff, "TRACKER at rest");

    // Port 1 with both egress channels held: its order queue fills with a mix of
    // invalidations, fills and syncs, each kind below its own limit
    $display("cycle %0d: order queue full", cycle);
    mesh.inv_hold[1] = 1;
    mesh.cpl_hold[1] = 1;
    for (int i = 0; i < 15; i++) begin
      void'(pool.send_invalidation(14 + i % 14, OP_INV_ALL, 0, 0, 0));
      void'(fill_at(14 + i % 14, 1, 80 + i, 0, 0));
    end
    wait_cycles(200);
    for (int i = 0; i < 12; i++) begin
      if (i < 8) begin
        void'(invalidate_at(14 + i, OP_INV_PAGE, 1, 80 + i, 0, 0));
      end
      if (i < 9) begin
        void'(fill_at(22 + i % 5, 3, 90 + i, 0, 0));
      end
      blocked_syncs.push_back(pool.send_sync(14 + i));
    end
    wait_cycles(300);

    // Eight invalidations wait for a credit, so none has been taken into the egress stage
    ring_expect(0, 8'h05, 8'd8, 8'hff, "INFLIGHT with eight invalidations held");
    mesh.inv_hold[1] = 0;
    mesh.cpl_hold[1] = 0;
    wait_quiet(50, 6000);

    // Seven invalidations held behind port 2, once its fifteen credits are spent
    mesh.inv_hold[2] = 1;
    for (int i = 0; i < 22; i++) begin
      void'(pool.send_invalidation(28 + i % 14, OP_INV_ALL, 0, 0, 0));
    end
    wait_cycles(300);
    ring_expect(0, 8'h05, 8'd7, 8'hff, "INFLIGHT with seven invalidations held");
    mesh.inv_hold[2] = 0;
    wait_quiet(50, 4000);
    void'(pool.send_sync(28));
    wait_quiet(50, 4000);

    // Reserved operations and acknowledgments that name no waiting sync
    $display("cycle %0d: reserved operations and stray acknowledgments", cycle);
    pool.send_raw(3, ingress_word(4'h0, 3, 0, 0, 0, 0), 0);
    pool.send_raw(17, ingress_word(4'h7, 17, 1, 2, 3, 4), 0);
    pool.send_raw(30, ingress_word(4'hB, 30, 0, 0, 0, 0), 1);
    pool.send_raw(44, ingress_word(4'hF, 44, 0, 0, 0, 0), 1);
    pool.send_raw(8, ingress_word(OP_SYNC_ACK, 8, 0, 0, 0, 8'h09), 1);
    pool.send_raw(9, ingress_word(OP_SYNC_ACK, 9, 0, 0, 0, 8'h0d), 1);
    wait_quiet(20, 2000);
    void'(fill_at(33, 3, 3, 0, 0));
    wait_quiet(5, 1000);
    void'(invalidate_at(2, OP_INV_PAGE, 3, 3, 0, 0));
    sync_and_wait(2);
    wait_quiet(50, 2000);
    settle_shadow();
  endtask

  task automatic test_evict();
    longint start_acks;
    longint start_lookups;
    longint start_targets;
    longint start_holders;
    longint window_acks;
    longint lookups;
    start_hub();
    leave_broadcast(0);

    // Every port evicts in its own banks
    $display("cycle %0d: evicting workload", cycle);
    pool.walk_min = 4;
    pool.walk_max = 10;
    traffic_kind = TRAFFIC_EVICTIONS;
    wait_cycles(300);
    start_acks = mesh.fill_acks;
    start_lookups = model.lookup_messages;
    start_targets = model.target_sum;
    start_holders = model.holder_sum;
    wait_cycles(1500);
    window_acks = mesh.fill_acks - start_acks;
    lookups = model.lookup_messages - start_lookups;
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(50, 8000);
    settle_shadow();
    $display("FIGURE evict_fills_per_cycle %0.3f", real'(window_acks) / 1500.0);
    if (lookups > 0) begin
      $display("FIGURE targets_per_invalidation %0.2f", real'(model.target_sum - start_targets) / real'(lookups));
      $display("FIGURE holders_per_invalidation %0.2f", real'(model.holder_sum - start_holders) / real'(lookups));
    end
    $display("cycle %0d: %0d evictions, %0d invalidations by page", cycle, mesh.evictions, lookups);
    if (mesh.evictions < 500) begin
      fail($sformatf("evicting workload sent only %0d evictions", mesh.evictions));
    end

    // An eviction reaches agent 40 while its fill report is unacknowledged: the sync
    // completes without the fill acknowledgment, and the walk after it is not installed
    $display("cycle %0d: eviction during an unacknowledged fill, completions held back", cycle);
    begin
      fill_rec held_fill;
      sync_req evict_sync;
      bit [31:0] context_id;
      longint used_before;
      used_before = pool.walks_used_once[40];
      context_id = context_at(5, 70, 0);
      mesh.cpl_hold[2] = 1;
      held_fill = fill_at(40, 5, 70, 0, 2);
      wait_cycles(40);
      for (int i = 1; i < 5; i++) begin
        void'(fill_at(i, 5, 70, i, 0));
      end
      wait_cycles(60);
      if (!held_fill.no_install) begin
        fail("the eviction did not reach agent 40 while its fill report was unacknowledged");
      end
      evict_sync = pool.send_sync(5);
      wait_sync(evict_sync, 1500);
      if (held_fill.walking || held_fill.retired) begin
        fail("agent 40 walked before its fill acknowledgment");
      end
      mesh.cpl_hold[2] = 0;
      wait_quiet(20, 4000);
      if (pool.walks_used_once[40] != used_before + 1) begin
        fail($sformatf("agent 40 used %0d walks of the evicted context once, expected 1",
                       pool.walks_used_once[40] - used_before));
      end
      if (pool.holders_of(context_id[31:16], context_id[15:0]) != 0) begin
        fail("agent 40 installed the translation of a context evicted before its fill acknowledgment");
      end
      settle_shadow();
    end

    // Five walkers share one set: evictions must let their walks finish
    $display("cycle %0d: walkers in a full set", cycle);
    pool.walk_min = 20;
    pool.walk_max = 30;
    walker_bank = 1;
    walker_set = 9;
    for (int i = 0; i < 5; i++) begin
      pool.walks_installed[14 + i] = 0;
      pool.walks_used_once[14 + i] = 0;
    end
    traffic_kind = TRAFFIC_WALKERS;
    for (int round = 0; round < 8; round++) begin
      wait_cycles(150);
      void'(pool.send_sync(20));
    end
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(50, 4000);
    settle_shadow();
    for (int i = 0; i < 5; i++) begin
      $display("cycle %0d: agent %0d finished %0d walks, %0d used once", cycle, 14 + i,
               pool.walks_installed[14 + i], pool.walks_used_once[14 + i]);
      if (pool.walks_installed[14 + i] + pool.walks_used_once[14 + i] < 20) begin
        fail($sformatf("agent %0d finished only %0d walks in a full set", 14 + i,
                       pool.walks_installed[14 + i] + pool.walks_used_once[14 + i]));
      end
    end

    // Every set of every bank evicts through the whole pseudo-LRU cycle, with random tags
    $display("cycle %0d: eviction sweep over every set", cycle);
    begin
      longint start_evictions;
      start_evictions = mesh.evictions;
      pool.walk_min = 2;
      pool.walk_max = 8;
      for (int b = 0; b < BANKS; b++) begin
        plan_sweep(b, 9);
      end
      traffic_kind = TRAFFIC_SWEEP;
      while (!sweep_done()) begin
        wait_cycles(50);
      end
      traffic_kind = TRAFFIC_NONE;
      for (int p = 0; p < PORTS; p++) begin
        void'(pool.send_sync(14 * p + 6));
      end
      wait_quiet(50, 8000);
      settle_shadow();
      $display("cycle %0d: sweep sent %0d evictions", cycle, mesh.evictions - start_evictions);
      if (mesh.evictions - start_evictions < 4 * BANKS * SETS) begin
        fail($sformatf("eviction sweep sent %0d evictions, expected at least %0d",
                       mesh.evictions - start_evictions, 4 * BANKS * SETS));
      end
    end
  endtask

  task automatic test_broadcast();
    sync_req empty_sync;
    sync_req next_sync;
    start_hub();

    // A sync of a port with no accumulated targets waits for all 56 agents, so a sync of
    // another port cannot take its entry and its late acknowledgments
    $display("cycle %0d: broadcast sync with no accumulated targets", cycle);
    for (int a = 28; a < 32; a++) begin
      pool.ack_delay_min[a] = 250;
      pool.ack_delay_max[a] = 250;
    end
    empty_sync = pool.send_sync(1);
    for (int c = 0; c < 200 && (empty_sync.request.sync == null); c++) begin
      @(step_done);
    end
    void'(pool.send_invalidation(15, OP_INV_ALL, 0, 0, 0));
    next_sync = pool.send_sync(15);
    wait_cycles(100);
    if (empty_sync.done || next_sync.done) begin
      fail("a broadcast sync completed before agents 28 to 31 acknowledged it");
    end
    wait_sync(empty_sync, 2000);
    wait_sync(next_sync, 2000);
    if (empty_sync.request.sync != null && empty_sync.request.sync.targets != ALL_AGENTS) begin
      fail($sformatf("broadcast sync of a port with no accumulated targets sent to %014h", empty_sync.request.sync.targets));
    end
    for (int a = 28; a < 32; a++) begin
      pool.ack_delay_min[a] = 1;
      pool.ack_delay_max[a] = 4;
    end

    // Broadcast mode: invalidations and syncs go to every agent, fills are recorded
    $display("cycle %0d: broadcast mode after reset", cycle);
    void'(fill_at(3, 2, 5, 0, 1));
    wait_quiet(5, 1000);
    void'(fill_at(17, 2, 5, 1, 1));
    wait_quiet(5, 1000);
    void'(fill_at(30, 2, 5, 2, 1));
    wait_quiet(5, 1000);
    void'(fill_at(45, 2, 5, 3, 1));
    wait_quiet(5, 1000);
    expect_targets(16, OP_INV_PAGE, 2, 5, 0, 1, ALL_AGENTS, "by page in broadcast mode");
    expect_targets(16, OP_INV_ASID, 2, 5, 1, 1, ALL_AGENTS, "by ASID in broadcast mode");
    sync_and_wait(16);
    sync_and_wait(40);
    void'(fill_at(50, 2, 5, 4, 1));
    wait_quiet(5, 1000);
    ring_expect(0, 8'h04, 8'h01, 8'h01, "STATUS in broadcast mode");
    ring_expect(0, 8'h01, 8'h00, 8'hff, "CONTROL after reset");

    // Leave broadcast mode; the fills recorded before stand
    leave_broadcast(0);
    wait_quiet(300, 4000);
    settle_shadow();
    expect_targets(16, OP_INV_PAGE, 2, 5, 2, 1, agent_bits(30), "by page after leaving broadcast mode");
    expect_targets(16, OP_INV_PAGE, 2, 5, 1, 1, 0, "by page of the context cleared by ASID");
    expect_targets(16, OP_INV_PAGE, 2, 5, 0, 1, 0, "by page of the evicted context");
    expect_targets(16, OP_INV_PAGE, 2, 5, 4, 1, agent_bits(50), "by page of the evicting fill");
    sync_and_wait(16);

    // Seed change: broadcast, flush, seed, invalidate all, filter
    $display("cycle %0d: seed change", cycle);
    void'(fill_at(8, 4, 6, 0, 0));
    wait_quiet(5, 1000);
    change_seed(10'h2a5, 0);
    ring_expect(0, 8'h02, 8'ha5, 8'hff, "SEED_LOW");
    ring_expect(0, 8'h03, 8'h02, 8'hff, "SEED_HIGH");
    wait_quiet(300, 4000);
    settle_shadow();
    begin
      bit [31:0] old_context;
      old_context = {16'h0040 + 16'd0, asid_for(4, 6, 16'h0040, 6'd1, 10'h000)};
      void'(pool.send_invalidation(16, OP_INV_PAGE, old_context[31:16], old_context[15:0], 0));
      wait_quiet(10, 1000);
    end
    check_seed_bank(6, 22, "new seed");
    for (int i = 0; i < 5; i++) begin
      void'(fill_at(20 + i, 3, 12, i, 0));
      wait_quiet(5, 1000);
    end
    sync_and_wait(20);

    // Back to broadcast mode by clearing FILTER
    set_filter(0);
    expect_targets(1, OP_INV_PAGE, 3, 12, 2, 0, ALL_AGENTS, "by page after clearing FILTER");
    sync_and_wait(1);
    set_filter(1);
    wait_quiet(300, 4000);
    settle_shadow();
    expect_targets(1, OP_INV_PAGE, 3, 12, 2, 0, agent_bits(22), "by page after setting FILTER again");

    // Flush under a stream of lookups, so that lookups reach bank 0 one, two and three
    // cycles behind the flush. The contexts are in no entry, so each lookup sends
    // nothing before the flush and a broadcast after it.
    $display("cycle %0d: flush under a stream of lookups", cycle);
    begin
      longint start_dispatched;
      start_dispatched = model.dispatched_total;
      traffic_kind = TRAFFIC_LOOKUPS;
      wait_cycles(100);
      model.mode_uncertain = 1;
      ring_write(0, 8'h01, 8'h03);
      wait_cycles(40);
      traffic_kind = TRAFFIC_NONE;
      wait_cycles(20);
      model.flush();
      model.mode_uncertain = 0;
      wait_quiet(20, 4000);
      $display("cycle %0d: %0d lookups around the flush", cycle, model.dispatched_total - start_dispatched);
      if (model.dispatched_total - start_dispatched < 150) begin
        fail($sformatf("only %0d lookups reached the hub around the flush", model.dispatched_total - start_dispatched));
      end
      ring_expect(0, 8'h04, 8'h01, 8'h03, "STATUS after a flush under lookups");
      expect_targets(1, OP_INV_PAGE, 3, 12, 2, 0, ALL_AGENTS, "by page after a flush under lookups");
      for (int p = 0; p < PORTS; p++) begin
        void'(pool.send_sync(14 * p + 2));
      end
      wait_quiet(20, 4000);
    end
  endtask

  // A sync in the tracker that still waits for an agent
  function automatic int waiting_entry(int agent);
    for (int id = 0; id < REQUESTER_ENTRIES; id++) begin
      if (model.entry[id] != null) begin
        if (!model.entry[id].released && model.entry[id].pending[agent]) begin
          return id;
        end
      end
    end
    return -1;
  endfunction

  function automatic ingress_msg queued_ack(int p, int agent, bit [3:0] op);
    foreach (mesh.ack_queue[p].items[i]) begin
      if (mesh.ack_queue[p].items[i].agent == agent && mesh.ack_queue[p].items[i].held &&
          mesh.ack_queue[p].items[i].data[95:92] == op) begin
        return mesh.ack_queue[p].items[i];
      end
    end
    return null;
  endfunction

  // The restart rules, each on its own agent, on one core reset in broadcast mode:
  // agent 3 keeps a translation and sees nothing of the hub until the end, agent 4
  // reports a fill before any restart reaches it, agent 5 repeats a report lost in the
  // reset before it answers, and agent 6 reports a fill that waits in the request
  // buffer behind a blocked sync while its restart acknowledgment passes, and sends an
  // invalidation before its answer
  task automatic restart_rules();
    bit [31:0] kept_context;
    fill_rec unanswered_fill;
    fill_rec lost_fill;
    fill_rec buffered_fill;
    op_rec unanswered_copy;
    op_rec early_repeat;
    op_rec buffered_copy;
    op_rec early_invalidation;
    bit [31:0] walked_context;
    fill_rec walked_fill;
    sync_req unanswered_sync;
    sync_req waiting_syncs[$];
    sync_req blocked_sync;
    int requesters [12] = '{8, 9, 15, 16, 17, 18, 29, 30, 31, 43, 44, 45};
    longint gap;
    int waited;
    $display("cycle %0d: restart rules", cycle);

    // Install a translation at agent 3, then hold its deliveries and agent 4's
    kept_context = context_at(2, 70, 0);
    void'(fill_at(3, 2, 70, 0, 0));
    wait_quiet(20, 2000);
    if (pool.holders_of(kept_context[31:16], kept_context[15:0]) != 1) begin
      fail("agent 3 did not install the translation of bank 2 set 70");
    end
    pool.hold_delivery[3] = 1;
    pool.hold_delivery[4] = 1;

    // Let agent 5 answer first among port 0's agents, and agent 6 long after the others
    for (int a = 0; a < 14; a++) begin
      pool.restart_delay[a] = 30;
    end
    pool.restart_delay[5] = 2;
    pool.restart_delay[6] = 600;

    // Lose agent 5's report in the reset, and hold port 1's restart
    lost_fill = fill_at(5, 2, 71, 0, 0);
    for (int c = 0; c < 100 && lost_fill.request.sent_cycle == 0; c++) begin
      @(step_done);
    end
    mesh.inv_hold[1] = 1;
    assert_core_reset(6);

    // Report a fill from agent 4 before any restart reaches it
    for (int c = 0; c < 40 && !mesh.hub_ready[0]; c++) begin
      @(step_done);
    end
    unanswered_fill = fill_at(4, 2, 72, 0, 0);
    unanswered_copy = pool.send_early(unanswered_fill);

    // Repeat agent 5's report as soon as port 0's restart reaches it
    for (int c = 0; c < 200 && !pool.seen_restart[5][0]; c++) begin
      @(step_done);
    end
    if (!pool.seen_restart[5][0]) begin
      fail("agent 5 did not receive the restart of port 0");
    end
    early_repeat = pool.send_early(lost_fill);
    wait_cycles(40);
    if (!unanswered_copy.dropped || !early_repeat.dropped) begin
      fail("the hub took a fill report sent before the agent answered the restart");
    end

    // Release port 1's restart, so that agent 5 answers and reports again right behind
    // its answer
    mesh.inv_hold[1] = 0;
    for (int c = 0; c < 200 && (pool.last_answer[5] == null || lost_fill.request.sent_cycle == 0 ||
                                 lost_fill.request.sent_cycle < pool.last_answer[5].sent_cycle); c++) begin
      @(step_done);
    end
    gap = lost_fill.request.sent_cycle - pool.last_answer[5].sent_cycle;
    $display("cycle %0d: agent 5 reported again %0d cycle after its restart acknowledgment", cycle, gap);
    if (gap != 1) begin
      fail($sformatf("agent 5 reported again %0d cycles after its restart acknowledgment, not in the next cycle", gap));
    end

    // Fill the tracker with twelve syncs that wait for agents 3, 4 and 6, and block
    // port 0's request buffer with agent 7's sync; agent 20 walks meanwhile
    for (int c = 0; c < 400; c++) begin
      bit others;
      others = 1;
      for (int a = 0; a < AGENTS; a++) begin
        if (a != 3 && a != 4 && a != 6 && !pool.answered[a]) begin
          others = 0;
        end
      end
      if (others) begin
        break;
      end
      @(step_done);
    end
    walked_context = context_at(2, 74, 0);
    walked_fill = fill_at(20, 2, 74, 0, 4);
    foreach (requesters[i]) begin
      waiting_syncs.push_back(pool.send_sync(requesters[i]));
    end
    waited = 0;
    foreach (waiting_syncs[i]) begin
      while (waiting_syncs[i].request.sync == null && waited < 400) begin
        @(step_done);
        waited++;
      end
    end
    wait_cycles(40);
    ring_expect(0, 8'h06, 8'd12, 8'hff, "TRACKER with twelve syncs waiting for agents 3, 4 and 6");
    blocked_sync = pool.send_sync(7);
    wait_cycles(20);
    buffered_fill = fill_at(6, 2, 73, 0, 0);
    buffered_copy = pool.send_early(buffered_fill);

    // Invalidate agent 20's new translation from agent 6 and send agent 6's sync, both
    // before its answer; agent 6 repeats them after it
    early_invalidation = pool.send_invalidation_early(6, OP_INV_PAGE, walked_context[31:16], walked_context[15:0], 36'd4);
    unanswered_sync = pool.send_sync(6);
    for (int c = 0; c < 40 && (buffered_copy.sent_cycle == 0 || early_invalidation.sent_cycle == 0); c++) begin
      @(step_done);
    end
    if (blocked_sync.request.sent_cycle == 0 || buffered_copy.sent_cycle == 0 || early_invalidation.sent_cycle == 0 ||
        pool.answered[6]) begin
      fail("agent 6's fill report and invalidation did not follow agent 7's sync into the hub before agent 6 answered");
    end

    // Wait for agent 6's answer while the sync still blocks the buffer
    waited = 0;
    while ((pool.last_answer[6] == null || pool.last_answer[6].sent_cycle < buffered_copy.sent_cycle) && waited < 1000) begin
      @(step_done);
      waited++;
    end
    foreach (waiting_syncs[i]) begin
      if (waiting_syncs[i].done) begin
        fail("a sync completed before agents 3 and 4 received the restart");
      end
    end

    // Release agents 4 and 3; no sync may complete before agent 3 has dropped its translation
    pool.hold_delivery[4] = 0;
    wait_cycles(100);
    foreach (waiting_syncs[i]) begin
      if (waiting_syncs[i].done) begin
        fail("a sync completed before agent 3 received the restart");
      end
    end
    pool.hold_delivery[3] = 0;
    foreach (waiting_syncs[i]) begin
      wait_sync(waiting_syncs[i], 4000);
    end
    wait_sync(blocked_sync, 4000);
    wait_sync(unanswered_sync, 4000);
    if (pool.holders_of(kept_context[31:16], kept_context[15:0]) != 0) begin
      fail("agent 3 kept the translation of bank 2 set 70 over the restart");
    end
    wait_quiet(50, 8000);

    // Check that every early copy was dropped and every repeat acknowledged
    if (!buffered_copy.dropped || buffered_copy.cpl_done) begin
      fail("the hub took agent 6's fill report, which passed the port register before its restart acknowledgment");
    end
    if (unanswered_copy.cpl_done || early_repeat.cpl_done) begin
      fail("the hub answered a fill report sent before the agent answered the restart");
    end
    if (!early_invalidation.dropped || early_invalidation.message_seen) begin
      fail("the hub took agent 6's invalidation sent before its restart acknowledgment");
    end
    if (walked_fill.request.cpl_cycle == 0 || walked_fill.walk_start > early_invalidation.sent_cycle) begin
      fail("agent 20 did not walk before agent 6 sent its invalidation");
    end
    if (!unanswered_fill.retired || !lost_fill.retired || !buffered_fill.retired) begin
      fail("agents 4, 5 and 6 did not walk after their repeated fill reports");
    end
    for (int a = 0; a < 14; a++) begin
      pool.restart_delay[a] = 2;
    end
  endtask

  task automatic test_core_reset();
    bit [7:0] value;
    bit [7:0] first_generation;
    bit [31:0] holder_context;
    ingress_msg held_ack;
    ingress_msg stale_fill;
    ingress_msg stale_sync;
    ingress_msg stale_restart;
    ingress_msg stale_ack;
    fill_rec stale_report;
    op_rec stale_copy;
    fill_rec acked_fill;
    op_rec lost_invalidation;
    sync_req lost_sync;
    longint first_request_cycle;
    int new_id;
    start_hub();
    leave_broadcast(0);
    change_seed(10'h155, 0);
    check_seed_bank(3, 9, "seed before core reset");

    // Agent 31 holds a translation that an invalidation lost in the reset covers
    holder_context = context_at(5, 60, 0);
    void'(fill_at(31, 5, 60, 0, 7));
    wait_quiet(20, 2000);
    if (pool.holders_of(holder_context[31:16], holder_context[15:0]) != 1) begin
      fail("agent 31 did not install the translation of bank 5 set 60");
    end

    // Mixed traffic, with agent 9 keeping one acknowledgment in the mesh
    $display("cycle %0d: traffic before the core reset", cycle);
    mixed_sync_percent = 8;
    traffic_kind = TRAFFIC_MIXED;
    wait_cycles(600);
    pool.hold_acks[9] = 1;
    void'(pool.send_invalidation(1, OP_INV_ALL, 0, 0, 0));
    void'(pool.send_sync(1));
    held_ack = null;
    for (int c = 0; c < 400 && held_ack == null; c++) begin
      @(step_done);
      held_ack = queued_ack(0, 9, OP_SYNC_ACK);
    end
    if (held_ack == null) begin
      fail("agent 9 never owed an acknowledgment");
    end else begin
      held_ack.survives_reset = 1;
    end
    pool.hold_acks[9] = 0;
    pool.restart_delay[9] = 400;

    // Across the reset: a fill report of agent 37 stays in the mesh, and the fill
    // acknowledgment of agent 38 has left the mesh stop of port 2
    $display("cycle %0d: fill report and fill acknowledgment held in the mesh", cycle);
    void'(fill_at(37, 6, 61, 0, 0));
    stale_fill = pool.last_message;
    stale_fill.held = 1;
    stale_fill.survives_reset = 1;
    pool.restart_delay[37] = 300;
    mesh.cpl_hold[2] = 1;
    acked_fill = fill_at(38, 6, 62, 0, 0);
    for (int c = 0; c < 300 && !acked_fill.request.cpl_done; c++) begin
      @(step_done);
    end
    if (!acked_fill.request.cpl_done) begin
      fail("the fill of agent 38 was not acknowledged before the core reset");
    end

    // Agent 2's invalidation is lost in the hub, its sync stays in the mesh, and agent 31
    // sees nothing of the hub until long after the reset
    lost_invalidation = invalidate_at(2, OP_INV_PAGE, 5, 60, 0, 7);
    lost_sync = pool.send_sync(2);
    stale_sync = pool.last_message;
    stale_sync.held = 1;
    stale_sync.survives_reset = 1;
    for (int c = 0; c < 300 && lost_invalidation.sent_cycle == 0; c++) begin
      @(step_done);
    end
    pool.hold_delivery[31] = 1;

    // Core reset in mid-traffic
    assert_core_reset(6);
    if (lost_invalidation.message_seen || lost_invalidation.sent_cycle == 0) begin
      fail("the invalidation of agent 2 was not lost in the core reset");
    end
    first_request_cycle = 0;
    for (int c = 0; c < 40 && first_request_cycle == 0; c++) begin
      @(step_done);
      if (req_valid[0] === 1'b1 || req_valid[1] === 1'b1 || req_valid[2] === 1'b1 || req_valid[3] === 1'b1) begin
        first_request_cycle = cycle;
      end
    end
    $display("cycle %0d: first request %0d cycles after the release", cycle, first_request_cycle - mesh.release_cycle);

    // Requests from before the reset reach the hub ahead of their restart acknowledgments
    mesh.cpl_hold[2] = 0;
    stale_fill.held = 0;
    stale_sync.held = 0;

    // The old acknowledgment arrives before agent 9 restarts and must not complete a new sync
    new_id = -1;
    for (int c = 0; c < 600 && new_id < 0; c++) begin
      @(step_done);
      new_id = waiting_entry(9);
    end
    if (held_ack != null && new_id >= 0) begin
      $display("cycle %0d: old acknowledgment of agent 9 sent for sync %0d", cycle, new_id);
      held_ack.data[13:10] = 4'(new_id);
      held_ack.held = 0;
    end else if (held_ack != null) begin
      fail("no sync waited for agent 9 after the reset");
      held_ack.held = 0;
    end

    // The repeated sync of agent 2 waits for agent 31, which drops the translation at the restart
    wait_cycles(300);
    if (lost_sync.done) begin
      fail("the repeated sync of agent 2 completed before agent 31 received the restart");
    end
    pool.hold_delivery[31] = 0;
    wait_sync(lost_sync, 4000);
    if (pool.holders_of(holder_context[31:16], holder_context[15:0]) != 0) begin
      fail("agent 31 still holds the translation of bank 5 set 60 after the restart");
    end
    wait_cycles(600);
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(50, 8000);
    pool.restart_delay[9] = 2;
    pool.restart_delay[37] = 2;
    if (!stale_fill.request.dispatched || !stale_fill.request.dropped) begin
      fail("the fill report of agent 37 from before the reset did not reach the hub ahead of the restart acknowledgment");
    end
    if (!stale_sync.request.dispatched || !stale_sync.request.dropped) begin
      fail("the sync of agent 2 from before the reset did not reach the hub ahead of the restart acknowledgment");
    end
    if (pool.dropped_completions[38] == 0) begin
      fail("agent 38 did not drop the fill acknowledgment from before the reset");
    end
    $display("cycle %0d: agent 38 dropped %0d completions from before the reset, agent 37 reported %0d fills",
             cycle, pool.dropped_completions[38], pool.reports[37]);

    // Registers keep their values; the core copies are back at their defaults
    ring_expect(0, 8'h01, 8'h00, 8'h01, "CONTROL reads broadcast mode after a core reset");
    ring_expect(0, 8'h04, 8'h01, 8'h01, "STATUS shows broadcast mode after a core reset");
    ring_expect(0, 8'h02, 8'h55, 8'hff, "SEED_LOW keeps its value over a core reset");
    ring_expect(4, 8'h03, 8'h00, 8'hff, "CORRECTED cleared by the core reset");
    ring_expect(0, 8'h04, 8'h00, 8'h04, "STATUS restart bit once every agent answered");

    // A read-modify-write of CONTROL after the reset keeps broadcast mode
    $display("cycle %0d: read-modify-write of CONTROL after the core reset", cycle);
    ring_read(0, 8'h01, value);
    ring_write(0, 8'h01, value);
    wait_cycles(40);
    ring_expect(0, 8'h04, 8'h01, 8'h01, "STATUS after a read-modify-write of CONTROL");
    expect_targets(16, OP_INV_PAGE, 5, 60, 0, 7, ALL_AGENTS, "by page after a read-modify-write of CONTROL");
    sync_and_wait(16);

    // Two core resets in a row: agent 23's restart acknowledgment of the first and one
    // sync acknowledgment stay in the mesh until after the second
    $display("cycle %0d: two core resets in a row", cycle);
    pool.hold_acks[23] = 1;
    assert_core_reset(6);
    for (int c = 0; c < 2000 && !pool.all_answered(); c++) begin
      @(step_done);
    end
    first_generation = model.generation;
    void'(pool.send_sync(0));
    stale_ack = null;
    for (int c = 0; c < 400 && stale_ack == null; c++) begin
      @(step_done);
      stale_ack = queued_ack(1, 23, OP_SYNC_ACK);
    end
    stale_restart = queued_ack(1, 23, OP_RESTART_ACK);
    if (stale_ack == null || stale_restart == null) begin
      fail("agent 23 did not keep its restart acknowledgment and a sync acknowledgment in the mesh");
    end else begin
      stale_ack.survives_reset = 1;
      stale_restart.survives_reset = 1;
    end
    pool.hold_acks[23] = 0;
    pool.restart_delay[23] = 400;
    assert_core_reset(6);
    new_id = -1;
    for (int c = 0; c < 600 && new_id < 0; c++) begin
      @(step_done);
      new_id = waiting_entry(23);
    end
    if (stale_ack != null && stale_restart != null && new_id >= 0) begin
      $display("cycle %0d: restart acknowledgment of generation %0d and an old acknowledgment of agent 23 sent for sync %0d",
               cycle, first_generation, new_id);
      stale_ack.data[13:10] = 4'(new_id);
      stale_ack.held = 0;
      stale_restart.held = 0;

      // A fill report right behind the old acknowledgment must still be dropped
      stale_report = fill_at(23, 4, 51, 3, 5);
      stale_copy = pool.send_early(stale_report);
    end else begin
      fail("no sync waited for agent 23 after the second reset");
      if (stale_ack != null) begin
        stale_ack.held = 0;
      end
      if (stale_restart != null) begin
        stale_restart.held = 0;
      end
    end
    wait_cycles(200);
    if (model.generation != first_generation + 8'd1) begin
      fail($sformatf("generation %0d after generation %0d", model.generation, first_generation));
    end
    wait_quiet(50, 8000);
    pool.restart_delay[23] = 2;
    if (stale_copy != null) begin
      if (stale_copy.sent_cycle == 0 || pool.last_answer[23] == null ||
          pool.last_answer[23].sent_cycle <= stale_copy.sent_cycle) begin
        fail("the fill report of agent 23 did not reach the hub between its old and its current restart acknowledgment");
      end
      if (!stale_copy.dropped || stale_copy.cpl_done) begin
        fail("the hub took a fill report that came after a restart acknowledgment of the previous generation");
      end
      if (!stale_report.retired) begin
        fail("agent 23 did not walk after its repeated fill report");
      end
    end

    // The restart rules on one more core reset
    restart_rules();

    // Filtering again with the traffic
    leave_broadcast(0);
    wait_quiet(300, 4000);
    settle_shadow();
    check_seed_bank(5, 11, "seed after core reset");
    traffic_kind = TRAFFIC_MIXED;
    wait_cycles(800);
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(50, 8000);

    // The ring copies of core state read 0 from early in a long core reset
    $display("cycle %0d: ring reads during a long core reset", cycle);
    ring_write(15, 8'h02, 8'(INJECT_SINGLE));
    for (int b = 0; b < BANKS; b++) begin
      model.inject_pending[b] |= INJECT_SINGLE;
      void'(fill_at(14 * (b % PORTS) + 8 + b / PORTS, b, 111, 21, 0));
    end
    wait_quiet(5, 1000);
    for (int b = 0; b < BANKS; b++) begin
      void'(invalidate_at(14 * (b % PORTS) + 10, OP_INV_PAGE, b, 111, 21, 0));
    end
    wait_quiet(5, 2000);
    wait_cycles(60);
    for (int b = 0; b < BANKS; b++) begin
      begin
        bit [7:0] value_before;
        ring_read(1 + b, 8'h03, value_before);
        if (value_before == 0) begin
          fail($sformatf("CORRECTED of bank %0d reads 0 before a long core reset", b));
        end
      end
    end
    ring_expect(0, 8'h01, 8'h01, 8'hff, "CONTROL before a long core reset");
    fork
      assert_core_reset(1400);
      begin
        repeat (6) @(negedge ring_clk);
        for (int b = 0; b < BANKS; b++) begin
          ring_expect(1 + b, 8'h03, 8'h00, 8'hff, "CORRECTED during a long core reset");
        end
        ring_expect(0, 8'h01, 8'h00, 8'hff, "CONTROL during a long core reset");
        ring_expect(0, 8'h04, 8'h00, 8'hff, "STATUS during a long core reset");
        if (core_rst_n !== 1'b0) begin
          fail("ring reads during the long core reset ended after it");
        end
      end
    join
    wait_restarted(2000);
    wait_quiet(50, 4000);
    repeat (70) @(negedge ring_clk);
    ring_expect(6, 8'h03, 8'h00, 8'hff, "CORRECTED of bank 5 after a long core reset");
    ring_expect(0, 8'h04, 8'h01, 8'hff, "STATUS after a long core reset");
  endtask

  task automatic test_ring_reset();
    ring_frame_t result;
    bit received;
    bit [7:0] value;
    bit [7:0] early;
    start_hub();
    leave_broadcast(0);
    change_seed(10'h1c3, 0);
    check_seed_bank(3, 9, "seed before ring reset");
    ring_write(3, 8'h01, 8'h00);

    // Ring protocol: identifiers, unused addresses, read-only writes, short frames, every node
    ring_expect(0, 8'h00, 8'h48, 8'hff, "top ID");
    for (int k = 0; k < BANKS; k++) begin
      ring_expect(1 + k, 8'h00, 8'h10 + 8'(k), 8'hff, "bank ID");
    end
    ring_expect(0, 8'h3c, 8'h00, 8'hff, "unused address");
    ring_write(2, 8'h00, 8'h77);
    ring_expect(2, 8'h00, 8'h11, 8'hff, "ID after a write");

    // Short frames leave their node with done set and have no effect
    ring_frame(8'h81, 8'h01, 8'h00, 2, result, received);
    if (!received || result.length != 2 || result.bytes[31:16] != 16'hc101) begin
      fail($sformatf("a two-byte frame 81 01 came back as %0d bytes %08h, expected c1 01", result.length, result.bytes));
    end
    ring_expect(1, 8'h01, 8'h01, 8'hff, "CONTROL after a short frame");
    ring_frame(8'h82, 8'h00, 8'h00, 1, result, received);
    if (!received || result.length != 1 || result.bytes[31:24] != 8'hc2) begin
      fail($sformatf("a one-byte frame 82 came back as %0d bytes %08h, expected c2", result.length, result.bytes));
    end
    ring_expect(2, 8'h01, 8'h01, 8'hff, "bank 1 CONTROL after a short frame");
    ring_frame(8'h0c, 8'h00, 8'h00, 3, result, received);
    if (!received || result.bytes[31:8] != 24'h0c0000) begin
      fail($sformatf("a frame to an unused node came back changed: %08h", result.bytes));
    end

    // A write to node 15 reaches the bank nodes, not the top, whose SEED_HIGH shares the address of CORRECTED
    $display("cycle %0d: write to node 15", cycle);
    ring_write(15, 8'h03, 8'h00);
    ring_expect(0, 8'h03, 8'h01, 8'hff, "SEED_HIGH after a write to node 15");
    wait_cycles(60);
    ring_expect(4, 8'h03, 8'h00, 8'hff, "CORRECTED of bank 3 after a write to node 15");
    check_seed_bank(3, 9, "seed after a write to node 15");

    // Ring reset in mid-traffic, in the middle of a frame
    $display("cycle %0d: ring reset in mid-traffic", cycle);
    mixed_sync_percent = 8;
    traffic_kind = TRAFFIC_MIXED;
    wait_cycles(300);
    ring_tx.push_back({2'b11, 8'h00});
    ring_tx.push_back({2'b01, 8'h04});
    @(negedge ring_clk);
    #(1.7);
    ring_rst_n = 0;
    ring_reset_cycle = ring_cycle;
    repeat (5) @(negedge ring_clk);
    #(2.3);
    ring_rst_n = 1;
    release_ring_cycle = ring_cycle;
    ring_frames.delete();

    // An access in the first ring cycle after the release, then one after the synchronizer
    ring_latency_check = 0;
    ring_frame(8'h00, 8'h00, 8'h00, 3, result, received);
    ring_latency_check = 1;
    if (received && result.length == 3 && result.bytes[31:8] != 24'h400048) begin
      fail($sformatf("first ring access after the ring reset came back as %06h", result.bytes[31:8]));
    end
    $display("cycle %0d: first ring access after the release %s", cycle,
             received ? (result.length == 3 ? "answered" : "passed short") : "was dropped");

    // A ring copy of core state reads 0 or its value before the first refresh
    ring_read(4, 8'h03, early);
    $display("cycle %0d: CORRECTED of bank 3 reads %02h %0d ring cycles after the ring reset", cycle, early,
             ring_cycle - release_ring_cycle);
    if (early != 0 && early != 1) begin
      fail($sformatf("CORRECTED of bank 3 reads %02h before its first refresh, neither 0 nor 1", early));
    end
    ring_expect(0, 8'h00, 8'h48, 8'hff, "top ID after the ring reset");

    // Registers at their defaults
    ring_expect(0, 8'h02, 8'h00, 8'hff, "SEED_LOW after ring reset");
    ring_expect(0, 8'h03, 8'h00, 8'hff, "SEED_HIGH after ring reset");
    ring_expect(3, 8'h01, 8'h01, 8'hff, "bank 2 CONTROL after ring reset");
    wait_ring_copies();

    // Core state and its copies unchanged by the ring reset
    ring_expect(0, 8'h01, 8'h01, 8'hff, "CONTROL reads the core's filtering mode after a ring reset");
    ring_expect(0, 8'h04, 8'h00, 8'h01, "STATUS: the core still filters after a ring reset");
    ring_expect(4, 8'h03, 8'h01, 8'hff, "CORRECTED of bank 3 kept over a ring reset");
    wait_cycles(600);
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(50, 8000);
    settle_shadow();
    check_seed_bank(4, 10, "seed after ring reset");

    // Bank 2 still does not count: its core copy of COUNT stayed clear
    inject(2, INJECT_SINGLE);
    void'(fill_at(30, 2, 70, 0, 0));
    wait_quiet(5, 1000);
    expect_targets(30, OP_INV_PAGE, 2, 70, 0, 0, agent_bits(30), "corrected bitmap in bank 2");
    wait_cycles(60);
    ring_expect(3, 8'h03, 8'h00, 8'hff, "CORRECTED of bank 2 with counting off in the core");
    ring_write(3, 8'h01, 8'h01);
    inject(2, INJECT_SINGLE);
    void'(fill_at(31, 2, 70, 0, 0));
    wait_quiet(5, 1000);
    expect_targets(30, OP_INV_PAGE, 2, 70, 0, 0, agent_bits(30, 31), "corrected bitmap in bank 2 counted");
    wait_cycles(60);
    ring_expect(3, 8'h03, 8'h01, 8'hff, "CORRECTED of bank 2 with counting on");
  endtask

  // Old messages of one agent, held in the mesh over the last reset of a route
  ingress_msg old_answer;
  ingress_msg old_ack;
  ingress_msg old_report;
  fill_rec    old_fill;
  op_rec      old_request;
  bit [7:0]   old_generation;

  // Assert both resets together and release them one after the other
  task automatic assert_both_resets(input bit ring_first, input int first_cycles, input int gap_cycles);
    @(step_done);
    #(period_ns * 0.3);
    core_rst_n = 0;
    ring_rst_n = 0;
    reset_assert_cycle = cycle;
    ring_reset_cycle = ring_cycle;
    $display("cycle %0d: both resets asserted, the %s reset released %0d core cycles later and the other %0d after it",
             cycle, ring_first ? "ring" : "core", first_cycles, gap_cycles);
    model.core_reset();
    mesh.core_reset();
    pool.core_reset();
    for (int step = 0; step < 2; step++) begin
      wait_cycles(step == 0 ? first_cycles : gap_cycles);
      if (ring_first == (step == 0)) begin
        @(step_done);
        #(period_ns * 0.6);
        ring_rst_n = 1;
        release_ring_cycle = ring_cycle;
        ring_frames.delete();
      end else begin
        release_core_reset();
      end
    end
  endtask

  // Wait until the hub has taken the restart acknowledgment of every agent but one
  task automatic wait_others_restarted(input int agent, input string what);
    bit others;
    for (int c = 0; c < 2000; c++) begin
      others = 1;
      for (int a = 0; a < AGENTS; a++) begin
        if (a != agent && !model.restarted[a]) begin
          others = 0;
        end
      end
      if (others) begin
        break;
      end
      @(step_done);
    end
    if (!others) begin
      fail($sformatf("%s: the agents other than %0d did not all answer the restart", what, agent));
    end
  endtask

  // The agent has answered the restart, and its answer waits in the mesh with a sync
  // acknowledgment and a fill report behind it, all three kept over the next reset
  task automatic keep_old_messages(input int agent, input int set, input string what);
    wait_others_restarted(agent, what);
    for (int c = 0; c < 200 && pool.last_answer[agent] == null; c++) begin
      @(step_done);
    end
    old_answer = pool.last_answer[agent];
    if (old_answer == null || !old_answer.held) begin
      fail($sformatf("%s: agent %0d's restart acknowledgment is not held in the mesh", what, agent));
      old_answer = new();
    end
    old_generation = model.generation;
    pool.send_raw(agent, ingress_word(OP_SYNC_ACK, agent, 0, 0, 0, 8'h00), 1);
    old_ack = pool.last_message;
    old_ack.held = 1;
    old_fill = fill_at(agent, 1, set, 0, 0);
    old_report = pool.last_message;
    old_request = old_fill.request;
    old_report.held = 1;
    old_answer.survives_reset = 1;
    old_ack.survives_reset = 1;
    old_report.survives_reset = 1;
    pool.hold_acks[agent] = 0;
    pool.restart_delay[agent] = 250;
    $display("cycle %0d: %s: agent %0d's answer of generation %0d, a sync acknowledgment and a fill report held in the mesh",
             cycle, what, agent, old_generation);
  endtask

  // After the last reset of a route the old messages arrive ahead of the agent's new
  // answer. The restart must carry a new generation, the requester's sync must wait
  // for the agent, and the old fill report must not be acknowledged.
  task automatic old_messages_dropped(input int agent, input int requester, input string what);
    sync_req waiting;
    int id;
    wait_others_restarted(agent, what);
    $display("cycle %0d: %s: restart generation %0d after generation %0d", cycle, what, model.generation, old_generation);
    if (!model.generation_seen || model.generation == old_generation) begin
      fail($sformatf("%s: the restart repeated generation %0d", what, old_generation));
    end

    // The requester's sync, sent in broadcast mode, waits for the agent
    waiting = pool.send_sync(requester);
    for (int c = 0; c < 200 && waiting.request.sync == null; c++) begin
      @(step_done);
    end
    id = 0;
    if (waiting.request.sync == null) begin
      fail($sformatf("%s: the sync of agent %0d was not sent", what, requester));
    end else begin
      id = waiting.request.sync.id;
      if (!waiting.request.sync.pending[agent]) begin
        fail($sformatf("%s: the pending bitmap of sync %0d lacks agent %0d", what, id, agent));
      end
    end

    // Release the old answer, an acknowledgment of that sync and the old fill report
    old_ack.data[13:10] = 4'(id);
    old_answer.held = 0;
    old_ack.held = 0;
    old_report.held = 0;
    for (int c = 0; c < 100 && old_report.sent_cycle == 0; c++) begin
      @(step_done);
    end
    wait_cycles(40);
    $display("cycle %0d: %s: old answer, acknowledgment of sync %0d and fill report taken at cycles %0d, %0d and %0d",
             cycle, what, id, old_answer.sent_cycle, old_ack.sent_cycle, old_report.sent_cycle);
    if (old_answer.sent_cycle == 0 || old_ack.sent_cycle <= old_answer.sent_cycle ||
        old_report.sent_cycle <= old_ack.sent_cycle || pool.answered[agent]) begin
      fail($sformatf("%s: agent %0d's old messages did not reach the hub in order ahead of its new answer", what, agent));
    end
    if (waiting.done) begin
      fail($sformatf("%s: sync done to agent %0d on an acknowledgment that agent %0d sent before the reset", what,
                     requester, agent));
    end

    // The sync completes once the agent has answered and acknowledged
    wait_sync(waiting, 2000);
    if (waiting.done && pool.last_answer[agent] != null && waiting.done_cycle <= pool.last_answer[agent].sent_cycle) begin
      fail($sformatf("%s: sync done to agent %0d before agent %0d's new answer", what, requester, agent));
    end
    wait_quiet(20, 4000);
    if (!old_request.dispatched || old_request.cpl_done) begin
      fail($sformatf("%s: the hub %s agent %0d's fill report from before the reset", what,
                     old_request.dispatched ? "acknowledged" : "never took", agent));
    end
    if (!old_fill.retired) begin
      fail($sformatf("%s: agent %0d did not walk after its repeated fill report", what, agent));
    end
    pool.restart_delay[agent] = 2;
  endtask

  // Three routes to two core resets with a ring reset beside them or held under them.
  // Agent 33 keeps its old answer in the mesh, agent 5 sends the sync.
  task automatic test_generations();
    int agent = 33;
    int requester = 5;

    // Route A: power-on with the core reset released first
    $display("cycle %0d: route A, power-on with the core reset released first", cycle);
    mesh.core_reset();
    pool.core_reset();
    reset_assert_cycle = 0;
    pool.hold_acks[agent] = 1;
    wait_cycles(4);
    release_core_reset();
    repeat (3) @(posedge ring_clk);
    #(1.1);
    ring_rst_n = 1;
    release_ring_cycle = ring_cycle;
    keep_old_messages(agent, 10, "route A");
    assert_both_resets(0, random_range(4, 12), random_range(30, 60));
    old_messages_dropped(agent, requester, "route A");

    // Route B: both resets with the ring reset released first, a core reset alone,
    // then both resets again
    $display("cycle %0d: route B, a core reset alone between two resets of both domains", cycle);
    assert_both_resets(1, 30, 3);
    wait_restarted(2000);
    wait_quiet(20, 4000);
    pool.hold_acks[agent] = 1;
    assert_core_reset(6);
    keep_old_messages(agent, 11, "route B");
    assert_both_resets(1, random_range(4, 12), random_range(30, 60));
    old_messages_dropped(agent, requester, "route B");

    // Route C: two core resets under a ring reset held from a time with every answer in
    $display("cycle %0d: route C, two core resets under a held ring reset", cycle);
    wait_ring_copies();
    ring_expect(0, 8'h04, 8'h00, 8'h04, "route C: STATUS bit 2 before the ring reset");
    @(negedge ring_clk);
    #(1.7);
    ring_rst_n = 0;
    ring_reset_cycle = ring_cycle;
    pool.hold_acks[agent] = 1;
    assert_core_reset(6);
    keep_old_messages(agent, 12, "route C");
    assert_core_reset(6);
    old_messages_dropped(agent, requester, "route C");
    @(negedge ring_clk);
    #(2.3);
    ring_rst_n = 1;
    release_ring_cycle = ring_cycle;
    ring_frames.delete();
    wait_ring_copies();
    ring_expect(0, 8'h04, 8'h01, 8'h05, "route C: STATUS after the ring reset");
  endtask

  // Make the count of top-node writes since the ring reset odd or even, with a
  // CONTROL write that keeps the mode
  task automatic top_writes_parity(input bit odd);
    if (top_writes % 2 != int'(odd)) begin
      ring_write(0, 8'h01, {7'b0, model.filter});
      wait_cycles(40);
    end
  endtask

  // The seed in use, seen through targets. Agent 20 filled a context of bank 3 set 44
  // under the expected seed, and an injected double error marks the bitmap of the
  // context that the expected seed puts in bank 6, so its lookup is a broadcast.
  task automatic seed_targets(input bit [7:0] written, input string what);
    bit [31:0] aliased;
    op_rec lookup;
    inject(6, INJECT_DOUBLE);
    void'(fill_at(21, 6, 45, 0, 0));
    wait_quiet(20, 2000);
    leave_broadcast(2);
    expect_targets(2, OP_INV_PAGE, 3, 44, 0, 0, agent_bits(20), {what, ": by page of the context filled first"});
    aliased = context_at(3, 44, 0);
    aliased[9:0] ^= {2'b00, written};
    lookup = pool.send_invalidation(2, OP_INV_PAGE, aliased[31:16], aliased[15:0], 0);
    wait_quiet(5, 3000);
    if (lookup.message_seen) begin
      fail($sformatf("%s: by page of the context whose ASID bits 9:0 differ by %02h sent to %014h", what, written,
                     lookup.targets_seen));
    end
    expect_targets(2, OP_INV_PAGE, 6, 45, 0, 0, ALL_AGENTS, {what, ": by page of the context with a double error"});
    sync_and_wait(2);
  endtask

  // A write of SEED_LOW 10 core cycles into a core reset, which ends 60 core cycles
  // after the frame has left the ring, and agent 20's fill right behind its answer
  task automatic seed_in_reset(input bit odd, input bit [7:0] value, input string what);
    top_writes_parity(odd);
    $display("cycle %0d: SEED_LOW written during a core reset %s (%0d top-node writes since the ring reset)", cycle,
             what, top_writes);
    begin_core_reset();
    wait_cycles(10);
    ring_write(0, 8'h02, value);
    wait_cycles(60);
    release_core_reset();
    $display("cycle %0d: core reset released", cycle);
    void'(fill_at(20, 3, 44, 0, 0));
    wait_restarted(2000);
    wait_quiet(20, 2000);
    seed_targets(value, {"seed written during a core reset ", what});
  endtask

  // Top-node writes made during a core reset are lost, one made just after it is not
  task automatic test_reset_writes();
    start_hub();
    ring_write(0, 8'h02, 8'h00);
    seed_in_reset(1, 8'h7d, "after an odd number of writes");
    seed_in_reset(0, 8'h5a, "after an even number of writes");

    // A write whose frame starts in the ring cycle after the release takes effect
    $display("cycle %0d: SEED_LOW written just after a core reset", cycle);
    begin_core_reset();
    wait_cycles(20);
    release_core_reset();
    ring_write(0, 8'h02, 8'h63);
    wait_cycles(40);
    model.seed = 10'h063;
    wait_restarted(2000);
    void'(fill_at(20, 3, 44, 0, 0));
    wait_quiet(20, 2000);
    seed_targets(8'h63, "seed written just after a core reset");
  endtask

  // Ring writes timed against the rise of core_rst_n
  real window_offsets[$];
  bit  window_taken[$];
  int  window_release;

  // Queue a write frame and release the core reset so that the node takes byte 2
  // of the frame offset ring cycles after the rise (a negative offset is before it)
  task automatic timed_write(input int node, input bit [7:0] address, input bit [7:0] data, input real offset,
                             output real phase);
    real base;
    real earliest;
    real queued;
    real passed;
    real rise;
    int  edges;
    @(negedge ring_clk);
    base = $realtime;
    begin_core_reset();
    wait_cycles(12);

    // The frame goes out at the ring negedge after it is queued, so byte 2 passes
    // the top node 28 ns after the negedge before the queueing, and node n 8n ns later
    earliest = $realtime + 0.5;
    if (offset * 8.0 - 28.0 - 8.0 * node > 0.0) begin
      earliest += offset * 8.0 - 28.0 - 8.0 * node;
    end
    edges = int'($ceil((earliest - base) / 8.0));
    queued = base + 8.0 * edges + 1.0;
    passed = queued - 1.0 + 28.0 + 8.0 * node;
    rise = passed - offset * 8.0;
    phase = (passed - period_ns / 2.0) / period_ns;
    phase -= $floor(phase);
    fork
      begin
        #(rise - $realtime);
        core_rst_n = 1;
        mesh.reset_released(cycle);
        window_release = ring_cycle;
      end
      begin
        #(queued - $realtime);
        ring_frames.delete();
        ring_tx.push_back({2'b11, 1'b1, 3'b000, node[3:0]});
        ring_tx.push_back({2'b01, address});
        ring_tx.push_back({2'b01, data});
        ring_tx.push_back(10'b0);
      end
    join
    for (int c = 0; c < 30 && ring_frames.size() == 0; c++) begin
      @(negedge ring_clk);
    end
    if (ring_frames.size() == 0 || ring_frames[0].bytes[31:24] != ({1'b1, 3'b000, node[3:0]} | 8'h40)) begin
      fail($sformatf("timed write to node %0d: the frame did not come back with done set", node));
    end
    ring_frames.delete();
  endtask

  // SEED_LOW written around the rise, seen through the targets of a lookup: the
  // written seed 0x05 puts agent 21's context in bank 6, whose next bitmap word takes
  // a double error, while seed 0 puts it in bank 3. The model keeps seed 0 and takes
  // either outcome of the lookup.
  task automatic top_window_sample(input real offset, output bit taken, output real phase);
    bit [31:0] probe;
    bit [7:0] value;
    op_rec lookup;
    timed_write(0, 8'h02, 8'h05, offset, phase);
    wait_restarted(2000);
    wait_quiet(20, 2000);
    ring_write(7, 8'h02, 8'(INJECT_DOUBLE));
    value = 0;
    while (!value[2] && ring_cycle < window_release + 70) begin
      ring_read(7, 8'h02, value);
    end
    if (!value[2]) begin
      fail($sformatf("write window: INJECT of bank 6 reads %02h 70 ring cycles after the reset, not the double error", value));
    end
    model.inject_pending[6] |= INJECT_DOUBLE;
    probe = {16'h0040, asid_for(6, 45, 16'h0040, 6'd1, 10'h005)};
    void'(pool.report_fill(21, probe[31:16], probe[15:0], 0));
    wait_quiet(20, 2000);
    void'(pool.send_invalidation(2, OP_INV_ALL, 0, 0, 0));
    sync_and_wait(2);
    ring_write(0, 8'h01, 8'h01);
    wait_cycles(40);
    model.filter = 1;
    model.mode_uncertain = 1;
    lookup = pool.send_invalidation(2, OP_INV_PAGE, probe[31:16], probe[15:0], 0);
    wait_quiet(5, 3000);
    model.mode_uncertain = 0;
    taken = lookup.targets_seen == ALL_AGENTS;
    if (!lookup.message_seen || (!taken && lookup.targets_seen != agent_bits(21))) begin
      fail($sformatf("write window: lookup of the probe context sent to %014h", lookup.targets_seen));
    end
  endtask

  // INJECT of bank 0 written around the rise, seen in the ring copy of its pending
  // bits. A ring reset first brings the write crossing's request to 0, and one more
  // write of bank 0 makes the count of its writes odd.
  task automatic bank_window_sample(input bit odd, input real offset, output bit taken, output real phase);
    bit [7:0] value;
    @(negedge ring_clk);
    #(1.7);
    ring_rst_n = 0;
    ring_reset_cycle = ring_cycle;
    repeat (3) @(negedge ring_clk);
    #(2.3);
    ring_rst_n = 1;
    release_ring_cycle = ring_cycle;
    ring_frames.delete();
    repeat (4) @(negedge ring_clk);
    if (odd) begin
      ring_write(1, 8'h01, 8'h01);
    end
    timed_write(1, 8'h02, 8'(INJECT_PARITY), offset, phase);
    wait_restarted(2000);
    value = 0;
    while (!value[0] && ring_cycle < window_release + 70) begin
      ring_read(1, 8'h02, value);
    end
    taken = value[0];
    if (taken) begin
      model.inject_pending[0] |= INJECT_PARITY;
    end
  endtask

  // The latest lost and the earliest taken offset of the samples so far
  function automatic void window_bounds(output real latest_lost, output real earliest_taken);
    latest_lost = -100.0;
    earliest_taken = 100.0;
    foreach (window_offsets[i]) begin
      if (!window_taken[i] && window_offsets[i] > latest_lost) begin
        latest_lost = window_offsets[i];
      end
      if (window_taken[i] && window_offsets[i] < earliest_taken) begin
        earliest_taken = window_offsets[i];
      end
    end
  endfunction

  // Sweep the offset in steps of one ring cycle, then in 24 steps across the step
  // that changed the outcome, then in 24 steps across the samples that may go either
  // way, with 0.1 ring cycles on each side. Each sample falls at its own phase of
  // the core clock, so the last pass finds where the outcome depends on the phase.
  task automatic window_series(input int kind, input string what);
    real offset;
    real phase;
    bit taken;
    real latest_lost;
    real earliest_taken;
    real low;
    real high;
    window_offsets.delete();
    window_taken.delete();
    for (int pass = 0; pass < 3; pass++) begin
      window_bounds(latest_lost, earliest_taken);
      if (pass > 0 && (latest_lost < -50.0 || earliest_taken > 50.0)) begin
        fail($sformatf("%s: every write of the sweep was %s", what, latest_lost < -50.0 ? "taken" : "lost"));
        break;
      end
      low = latest_lost < earliest_taken ? latest_lost : earliest_taken;
      high = latest_lost < earliest_taken ? earliest_taken : latest_lost;
      if (pass == 0) begin
        low = -4.0;
        high = 5.0;
      end else if (pass == 2) begin
        low -= 0.1;
        high += 0.1;
      end
      for (int i = 0; i <= (pass == 0 ? 9 : 24); i++) begin
        offset = pass == 0 ? low + i : low + (high - low) * i / 24.0;
        case (kind)
          0: top_window_sample(offset, taken, phase);
          1: bank_window_sample(0, offset, taken, phase);
          default: bank_window_sample(1, offset, taken, phase);
        endcase
        window_offsets.push_back(offset);
        window_taken.push_back(taken);
        $display("cycle %0d: %s: byte 2 at %6.3f ring cycles from the rise, core phase %4.2f, %s", cycle, what, offset,
                 phase, taken ? "taken" : "lost");
      end
    end
    window_bounds(latest_lost, earliest_taken);
    $display("WINDOW %s: latest write lost %0.3f ring cycles, earliest taken %0.3f ring cycles from the rise of core_rst_n",
             what, latest_lost, earliest_taken);
  endtask

  task automatic test_write_window();
    start_hub();
    window_series(0, "top node SEED_LOW");
    window_series(1, "bank 0 INJECT, even write count");
    window_series(2, "bank 0 INJECT, odd write count");
  endtask

  // The set of each group of four that takes its parity error last, at a place that
  // turns with the group
  function automatic bit clean_set(int set);
    return set % 4 == (set / 4) % 4;
  endfunction

  task automatic test_errors();
    bit [7:0] value;
    start_hub();
    leave_broadcast(0);

    // Tag parity: the set broadcasts until a flush
    $display("cycle %0d: tag parity", cycle);
    for (int i = 0; i < 3; i++) begin
      void'(fill_at(1 + i, 4, 10, i, 0));
      wait_quiet(5, 1000);
    end
    void'(fill_at(5, 4, 11, 0, 0));
    wait_quiet(5, 1000);
    inject(4, INJECT_PARITY);
    void'(fill_at(4, 4, 10, 3, 0));
    wait_quiet(5, 1000);
    ring_expect(5, 8'h02, 8'h00, 8'h07, "INJECT after the parity error was written");
    expect_targets(6, OP_INV_PAGE, 4, 10, 0, 0, ALL_AGENTS, "by page in a set with a parity error");
    expect_targets(6, OP_INV_PAGE, 4, 10, 2, 0, ALL_AGENTS, "by page in a poisoned set");
    expect_targets(6, OP_INV_PAGE, 4, 11, 0, 0, agent_bits(5), "by page in the next set of the bank");
    sync_and_wait(6);
    wait_cycles(60);
    ring_expect(5, 8'h05, 8'h01, 8'hff, "PARITY after one tag parity error");

    // Victims of a set whose way 3 is poisoned: ways 0, 2 and 1, then way 2 past the poisoned way 3
    $display("cycle %0d: replacement around poisoned ways", cycle);
    void'(fill_at(7, 4, 10, 5, 0));
    wait_quiet(5, 1000);
    expect_targets(6, OP_INV_PAGE, 4, 10, 1, 0, ALL_AGENTS, "by page in a poisoned set after a fill");

    // The context of the poisoned way does not hit and takes another way
    void'(fill_at(9, 4, 10, 3, 0));
    wait_quiet(5, 1000);
    void'(fill_at(10, 4, 10, 6, 0));
    wait_quiet(5, 1000);
    inject(4, INJECT_PARITY);
    void'(fill_at(11, 4, 10, 7, 0));
    wait_quiet(5, 1000);
    expect_targets(6, OP_INV_PAGE, 4, 10, 7, 0, ALL_AGENTS, "by page in a set with two poisoned ways");

    // Ways 2 and 3 poisoned: the walk turns to ways 1 and 0
    void'(fill_at(12, 4, 10, 8, 0));
    wait_quiet(5, 1000);
    void'(fill_at(13, 4, 10, 9, 0));
    wait_quiet(5, 1000);
    sync_and_wait(6);
    wait_quiet(300, 4000);
    settle_shadow();
    wait_cycles(60);
    ring_expect(5, 8'h05, 8'h02, 8'hff, "PARITY after two tag parity errors");
    ring_write(5, 8'h05, 8'h00);
    wait_cycles(60);
    ring_expect(5, 8'h05, 8'h00, 8'hff, "PARITY after a clearing write");

    // Flush while filtering, by a read-modify-write of CONTROL: the hub returns to broadcast mode
    $display("cycle %0d: flush while filtering", cycle);
    ring_read(0, 8'h01, value);
    if (value != 8'h01) begin
      fail($sformatf("CONTROL reads %02h while the hub filters", value));
    end
    flush_table(value);
    expect_targets(6, OP_INV_PAGE, 4, 11, 0, 0, ALL_AGENTS, "by page after a flush while filtering");
    void'(pool.send_invalidation(0, OP_INV_ALL, 0, 0, 0));
    sync_and_wait(0);
    set_filter(1);
    wait_quiet(300, 4000);
    settle_shadow();
    void'(fill_at(8, 4, 10, 0, 0));
    wait_quiet(5, 1000);
    expect_targets(6, OP_INV_PAGE, 4, 10, 0, 0, agent_bits(8), "by page in the set after the flush");

    // Single-bit bitmap error: corrected, counted, and not counted with COUNT off
    $display("cycle %0d: single-bit bitmap error", cycle);
    void'(fill_at(20, 5, 3, 0, 0));
    wait_quiet(5, 1000);
    inject(5, INJECT_SINGLE);
    void'(fill_at(21, 5, 3, 0, 0));
    wait_quiet(5, 1000);
    expect_targets(15, OP_INV_PAGE, 5, 3, 0, 0, agent_bits(20, 21), "by page with a single-bit error");
    expect_targets(15, OP_INV_PAGE, 5, 3, 0, 0, agent_bits(20, 21), "by page after the correction");
    wait_cycles(60);
    ring_expect(6, 8'h03, 8'h01, 8'hff, "CORRECTED after one single-bit error");
    ring_write(6, 8'h03, 8'h55);
    wait_cycles(60);
    ring_expect(6, 8'h03, 8'h00, 8'hff, "CORRECTED after a clearing write");
    ring_write(6, 8'h01, 8'h00);
    wait_cycles(40);
    inject(5, INJECT_SINGLE);
    void'(fill_at(22, 5, 3, 0, 0));
    wait_quiet(5, 1000);
    expect_targets(15, OP_INV_PAGE, 5, 3, 0, 0, agent_bits(20, 21, 22), "by page with COUNT off");
    wait_cycles(60);
    ring_expect(6, 8'h03, 8'h00, 8'hff, "CORRECTED with COUNT off");
    ring_write(6, 8'h01, 8'h01);
    sync_and_wait(15);

    // A rewrite within three cycles removes the injected error; one six cycles later meets it
    $display("cycle %0d: rewrite of a word with an injected error", cycle);
    wait_cycles(40);
    for (int variant = 0; variant < 2; variant++) begin
      int distance;
      bit [7:0] corrected_before;
      distance = variant ? 6 : 2;
      ring_read(6, 8'h03, corrected_before);
      inject(5, INJECT_SINGLE);
      void'(fill_at(1 + 2 * variant, 5, 4 + variant, 0, 0));
      fillers(distance - 1);
      void'(fill_at(2 + 2 * variant, 5, 4 + variant, 0, 0));
      wait_quiet(5, 1000);
      expect_targets(15, OP_INV_PAGE, 5, 4 + variant, 0, 0, agent_bits(1 + 2 * variant, 2 + 2 * variant),
                     $sformatf("by page after a rewrite at distance %0d", distance));
      wait_cycles(60);
      ring_expect(6, 8'h03, corrected_before + (variant ? 8'd1 : 8'd0), 8'hff,
                  $sformatf("CORRECTED after a rewrite at distance %0d", distance));
    end
    sync_and_wait(15);

    // Double-bit bitmap error: broadcast, then the broadcast bit stays
    $display("cycle %0d: double-bit bitmap error", cycle);
    void'(fill_at(30, 6, 20, 0, 0));
    wait_quiet(5, 1000);
    inject(6, INJECT_DOUBLE);
    void'(fill_at(31, 6, 20, 0, 0));
    wait_quiet(5, 1000);
    expect_targets(29, OP_INV_PAGE, 6, 20, 0, 0, ALL_AGENTS, "by page with a double-bit error");
    expect_targets(29, OP_INV_PAGE, 6, 20, 0, 0, ALL_AGENTS, "by page of the rewritten broadcast entry");
    wait_cycles(60);
    ring_expect(7, 8'h04, 8'h01, 8'hff, "UNCORRECTABLE after one double-bit error");
    for (int i = 1; i < 5; i++) begin
      void'(fill_at(31 + i, 6, 20, i, 0));
      wait_quiet(5, 1000);
    end
    sync_and_wait(29);
    wait_quiet(300, 4000);
    settle_shadow();
    expect_targets(29, OP_INV_PAGE, 6, 20, 1, 0, agent_bits(32), "by page once the broadcast eviction is confirmed");
    sync_and_wait(29);

    // Single-bit error in each way of a set: exact targets after the correction
    $display("cycle %0d: single-bit error in each way", cycle);
    for (int way = 0; way < 4; way++) begin
      void'(fill_at(40 + way, 7, 30, way, 0));
      wait_quiet(5, 1000);
    end
    for (int way = 0; way < 4; way++) begin
      bit [7:0] corrected_before;
      ring_read(8, 8'h03, corrected_before);
      inject(7, INJECT_SINGLE);
      void'(fill_at(way == 0 ? 0 : 44 + way, 7, 30, way, 0));
      wait_quiet(5, 1000);
      expect_targets(29, OP_INV_PAGE, 7, 30, way, 0, agent_bits(40 + way, way == 0 ? 0 : 44 + way),
                     $sformatf("by page with a single-bit error in way %0d", way));
      expect_targets(29, OP_INV_PAGE, 7, 30, way, 0, agent_bits(40 + way, way == 0 ? 0 : 44 + way),
                     $sformatf("by page after the correction in way %0d", way));
      wait_cycles(60);
      ring_expect(8, 8'h03, corrected_before + 8'd1, 8'hff, $sformatf("CORRECTED after a single-bit error in way %0d", way));
    end
    sync_and_wait(29);

    // A lookup right behind the fill that met the error takes the forwarded word and counts
    // nothing. Both come from port 0, as the fillers do, so that the distance holds at the bank.
    $display("cycle %0d: lookups behind a corrected or uncorrectable word", cycle);
    for (int double_error = 0; double_error < 2; double_error++) begin
      for (int step = 0; step < 8; step++) begin
        int set;
        int way;
        int d;
        bit [7:0] count_before;
        bit [7:0] address;
        address = double_error ? 8'h04 : 8'h03;
        way = step / 2;
        d = 1 + step % 2;
        set = 40 + 8 * double_error + step;
        for (int i = 0; i <= way; i++) begin
          void'(fill_at(40, 7, set, i, 0));
          wait_quiet(5, 1000);
        end
        inject(7, double_error ? INJECT_DOUBLE : INJECT_SINGLE);
        void'(fill_at(41, 7, set, way, 0));
        wait_quiet(5, 1000);
        wait_cycles(60);
        ring_read(8, address, count_before);
        void'(fill_at(2, 7, set, way, 0));
        fillers(d - 1);
        void'(invalidate_at(3, OP_INV_PAGE, 7, set, way, 0));
        wait_quiet(5, 1000);
        wait_cycles(60);
        ring_expect(8, address, count_before + 8'd1, 8'hff,
                    $sformatf("%s after a lookup at distance %0d behind the fill that met the error in way %0d",
                              double_error ? "UNCORRECTABLE" : "CORRECTED", d, way));
        expect_targets(3, OP_INV_PAGE, 7, set, way, 0, double_error ? ALL_AGENTS : agent_bits(40, 41, 2),
                       $sformatf("by page after a %s error in way %0d met at distance %0d",
                                 double_error ? "double-bit" : "single-bit", way, d));
      end
    end
    sync_and_wait(3);
    wait_quiet(300, 4000);
    settle_shadow();

    // A tag parity error in every set of every bank, each counted once however often it
    // is seen. Three sets of every group of four, which share one clock gate for their
    // state, take theirs first. The fourth, a different one in each group, stays clean
    // until the end: its lookups must stay exact while its neighbours are poisoned, and
    // writing it again between the rounds must not clear their poisoned ways.
    $display("cycle %0d: tag parity in every set", cycle);
    begin
      bit [7:0] parity_before [BANKS];
      for (int b = 0; b < BANKS; b++) begin
        ring_read(1 + b, 8'h05, parity_before[b]);
      end
      for (int set = 0; set < SETS; set++) begin
        if (!clean_set(set)) begin
          ring_write(15, 8'h02, 8'(INJECT_PARITY));
          for (int b = 0; b < BANKS; b++) begin
            model.inject_pending[b] |= INJECT_PARITY;
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          void'(fill_at(14 * (b % PORTS) + 8 + b / PORTS, b, set, 20, 0));
        end
        wait_quiet(2, 1000);
      end
      for (int round = 0; round < 2; round++) begin
        for (int set = 0; set < SETS; set++) begin
          for (int b = 0; b < BANKS; b++) begin
            void'(invalidate_at(14 * (b % PORTS) + 10, OP_INV_PAGE, b, set, 20, 0));
          end
          if (set % 16 == 15) begin
            wait_quiet(2, 4000);
          end
        end
        if (round == 0) begin
          for (int set = 0; set < SETS; set++) begin
            if (clean_set(set)) begin
              for (int b = 0; b < BANKS; b++) begin
                void'(fill_at(14 * (b % PORTS) + 11, b, set, 20, 0));
              end
            end
          end
        end
        wait_quiet(2, 4000);
      end

      // Give the fourth set its parity error too, on a second context
      for (int set = 0; set < SETS; set++) begin
        if (clean_set(set)) begin
          ring_write(15, 8'h02, 8'(INJECT_PARITY));
          for (int b = 0; b < BANKS; b++) begin
            model.inject_pending[b] |= INJECT_PARITY;
            void'(fill_at(14 * (b % PORTS) + 8 + b / PORTS, b, set, 21, 0));
          end
          wait_quiet(2, 1000);
        end
      end
      for (int round = 0; round < 2; round++) begin
        for (int set = 0; set < SETS; set++) begin
          if (clean_set(set)) begin
            for (int b = 0; b < BANKS; b++) begin
              void'(invalidate_at(14 * (b % PORTS) + 10, OP_INV_PAGE, b, set, 21, 0));
            end
          end
        end
        wait_quiet(2, 4000);
      end
      for (int p = 0; p < PORTS; p++) begin
        void'(pool.send_sync(14 * p + 10));
      end
      wait_quiet(20, 4000);
      wait_cycles(60);
      for (int b = 0; b < BANKS; b++) begin
        ring_expect(1 + b, 8'h05, parity_before[b] + 8'(SETS), 8'hff, "PARITY after one tag parity error in every set");
      end
    end

    // Each counter clears on a write of its own address and on nothing else
    $display("cycle %0d: counters against writes to other registers", cycle);
    begin
      bit [7:0] counts [3];
      for (int i = 0; i < 3; i++) begin
        ring_read(8, 8'h03 + 8'(i), counts[i]);
        if (counts[i] == 0) begin
          fail($sformatf("bank 7 counter at address %02h is 0 before the clearing writes", 3 + i));
        end
      end
      ring_write(8, 8'h00, 8'hff);
      ring_write(8, 8'h01, 8'h01);
      ring_write(8, 8'h02, 8'h00);
      ring_write(8, 8'h0b, 8'h00);
      ring_write(8, 8'h0c, 8'h00);
      ring_write(8, 8'h0d, 8'h00);
      wait_cycles(60);
      for (int i = 0; i < 3; i++) begin
        ring_expect(8, 8'h03 + 8'(i), counts[i], 8'hff, "counter after writes to other registers");
      end
      for (int i = 0; i < 3; i++) begin
        ring_write(8, 8'h03 + 8'(i), 8'h00);
        wait_cycles(60);
        for (int j = 0; j < 3; j++) begin
          ring_expect(8, 8'h03 + 8'(j), j <= i ? 8'h00 : counts[j], 8'hff,
                      $sformatf("counter at %02h after a write to address %02h", 3 + j, 3 + i));
        end
      end
    end

    // A corrected error in every bank, then one write to node 15 clears every CORRECTED
    $display("cycle %0d: CORRECTED of every bank cleared through node 15", cycle);
    ring_write(15, 8'h03, 8'h00);
    ring_write(15, 8'h02, 8'(INJECT_SINGLE));
    for (int b = 0; b < BANKS; b++) begin
      model.inject_pending[b] |= INJECT_SINGLE;
      void'(fill_at(14 * (b % PORTS) + 8 + b / PORTS, b, 110, 21, 0));
    end
    wait_quiet(5, 1000);
    for (int b = 0; b < BANKS; b++) begin
      void'(invalidate_at(14 * (b % PORTS) + 10, OP_INV_PAGE, b, 110, 21, 0));
    end
    wait_quiet(5, 2000);
    wait_cycles(60);
    for (int b = 0; b < BANKS; b++) begin
      ring_expect(1 + b, 8'h03, 8'd1, 8'hff, "CORRECTED after a single-bit error in every bank");
    end
    ring_write(15, 8'h03, 8'h00);
    wait_cycles(60);
    for (int b = 0; b < BANKS; b++) begin
      ring_expect(1 + b, 8'h03, 8'd0, 8'hff, "CORRECTED after a clearing write to node 15");
      ring_expect(1 + b, 8'h05, b == 7 ? 8'd0 : 8'(SETS), 8'hff, "PARITY after a write of CORRECTED to node 15");
    end
  endtask

  // One epoch close caused by a by-ASID invalidation from the agent's port alone:
  // exactly one hub sync on that port and none on the others
  task automatic close_epoch_from(input int agent, input int set, input int epoch);
    longint start_count [PORTS];
    longint counts [PORTS];
    sync_req s;
    int port;
    port = agent / 14;
    void'(fill_at(50, 3, set, 0, 6));
    void'(fill_at(20, 3, set, 0, 6));
    wait_quiet(20, 1000);
    for (int p = 0; p < PORTS; p++) begin
      start_count[p] = model.hub_sync_count[p];
    end

    void'(invalidate_at(agent, OP_INV_ASID, 3, set, 0, 0));
    s = pool.send_sync(agent);
    wait_sync(s, 2000);
    wait_quiet(300, 4000);
    settle_shadow();

    for (int p = 0; p < PORTS; p++) begin
      counts[p] = model.hub_sync_count[p] - start_count[p];
      if (counts[p] != (p == port ? 1 : 0)) begin
        fail($sformatf("close of epoch %0d after a by-ASID invalidation from port %0d: %0d hub syncs on port %0d, expected %0d",
                       epoch, port, counts[p], p, p == port ? 1 : 0));
      end
    end
    $display("cycle %0d: epoch %0d closed from port %0d, hub syncs per port %0d %0d %0d %0d", cycle, epoch, port,
             counts[0], counts[1], counts[2], counts[3]);
  endtask

  task automatic test_race();
    sync_req port0_sync;
    sync_req port1_sync;
    sync_req evict_sync;
    bit [31:0] context_id;
    int close_ports [5] = '{1, 0, 2, 1, 0};
    start_hub();

    // Epochs alternate from 0 after the core reset, so ports 0 and 1 each close both
    // epochs. Every sync is sent in broadcast mode, so a hub sync shows even when its
    // port has no accumulated targets.
    $display("cycle %0d: hub syncs of each epoch close", cycle);
    foreach (close_ports[i]) begin
      close_epoch_from(14 * close_ports[i] + 1, 30 + i, i % 2);
    end
    leave_broadcast(0);

    // By-ASID held back on port 1, by-page from port 0 must still reach every holder.
    // Each round closes one epoch, so the shadow of both epochs is tried.
    $display("cycle %0d: by ASID and by page on two ports", cycle);
    for (int round = 0; round < 2; round++) begin
      void'(fill_at(50, 2, 7 + round, 0, 4));
      void'(fill_at(10, 2, 7 + round, 0, 4));
      void'(fill_at(12, 2, 7 + round, 0, 5));
      wait_quiet(20, 1000);
      mesh.inv_hold[1] = 1;
      void'(invalidate_at(15, OP_INV_ASID, 2, 7 + round, 0, 0));
      port1_sync = pool.send_sync(15);
      wait_cycles(40);
      void'(invalidate_at(3, OP_INV_PAGE, 2, 7 + round, 0, 4));
      port0_sync = pool.send_sync(3);
      wait_sync(port0_sync, 2000);
      if (port1_sync.done) begin
        fail("port 1 sync done while its invalidation is held in the mesh");
      end
      mesh.inv_hold[1] = 0;
      wait_sync(port1_sync, 2000);
      wait_quiet(300, 4000);
      settle_shadow();
    end

    // A fill acknowledgment held on port 2 while port 0 evicts the context and port 1
    // invalidates it by page: neither sync waits for the fill acknowledgment
    $display("cycle %0d: fill acknowledgment held while other ports evict and invalidate", cycle);
    mesh.cpl_hold[2] = 1;
    void'(fill_at(40, 5, 10, 0, 2));
    wait_cycles(40);
    for (int i = 1; i < 5; i++) begin
      void'(fill_at(i, 5, 10, i, 0));
    end
    void'(invalidate_at(16, OP_INV_PAGE, 5, 10, 0, 2));
    port1_sync = pool.send_sync(16);
    wait_cycles(40);
    evict_sync = pool.send_sync(5);
    wait_sync(evict_sync, 1500);
    wait_sync(port1_sync, 1500);
    mesh.cpl_hold[2] = 0;
    wait_quiet(20, 4000);
    settle_shadow();

    // Fill and invalidation of one context from two ports, zero to three cycles apart
    $display("cycle %0d: fill and invalidation of one context from two ports", cycle);
    for (int gap = 0; gap < 4; gap++) begin
      context_id = context_at(6, 50 + gap, 0);
      void'(pool.report_fill(6, context_id[31:16], context_id[15:0], 1));
      wait_cycles(gap);
      void'(pool.send_invalidation(19, OP_INV_PAGE, context_id[31:16], context_id[15:0], 1));
      void'(pool.send_sync(19));
      wait_quiet(10, 2000);
      void'(pool.send_invalidation(19, OP_INV_PAGE, context_id[31:16], context_id[15:0], 1));
      void'(pool.send_sync(19));
      wait_quiet(10, 2000);
    end
    settle_shadow();

    // Requests of an agent above 55, or on a port other than the agent's home port, are dropped
    $display("cycle %0d: requests from an unknown agent or a foreign port", cycle);
    context_id = context_at(1, 20, 0);
    pool.send_raw_on(0, 60, ingress_word(OP_FILL, 60, context_id[31:16], context_id[15:0], 0, 8'h21), 0);
    pool.send_raw_on(0, 20, ingress_word(OP_FILL, 20, context_id[31:16], context_id[15:0], 0, 8'h22), 0);
    pool.send_raw_on(3, 5, ingress_word(OP_SYNC, 5, 0, 0, 0, 8'h23), 0);
    pool.send_raw_on(1, 63, ingress_word(OP_SYNC, 63, 0, 0, 0, 8'h24), 0);
    wait_quiet(20, 2000);
    expect_targets(2, OP_INV_PAGE, 1, 20, 0, 0, 0, "by page of a context filled only from a foreign port or agent");
    sync_and_wait(2);
    void'(fill_at(30, 1, 21, 0, 0));
    wait_quiet(20, 2000);
    context_id = context_at(1, 21, 0);
    pool.send_raw_on(2, 3, ingress_word(OP_INV_PAGE, 3, context_id[31:16], context_id[15:0], 0, 8'h00), 0);
    pool.send_raw_on(1, 58, ingress_word(OP_INV_ALL, 58, 0, 0, 0, 8'h00), 0);
    pool.send_raw_on(2, 14, ingress_word(OP_INV_ASID, 14, context_id[31:16], context_id[15:0], 0, 8'h00), 0);
    wait_quiet(20, 2000);
    if (pool.holders_of(context_id[31:16], context_id[15:0]) != 1) begin
      fail("agent 30 lost its translation to an invalidation from a foreign port");
    end

    // Acknowledgments on a foreign port or of an unknown agent do not count
    pool.ack_delay_min[30] = 300;
    pool.ack_delay_max[30] = 300;
    void'(pool.send_invalidation(2, OP_INV_ALL, 0, 0, 0));
    port0_sync = pool.send_sync(2);
    for (int c = 0; c < 200 && (port0_sync.request.sync == null || model.entry[port0_sync.request.sync.id].pending != agent_bits(30)); c++) begin
      @(step_done);
    end
    if (port0_sync.request.sync == null) begin
      fail("the sync of agent 2 was not sent");
    end else begin
      pool.send_raw_on(0, 30, ingress_word(OP_SYNC_ACK, 30, 0, 0, 0, {4'b0, 4'(port0_sync.request.sync.id)}), 1);
      pool.send_raw_on(1, 60, ingress_word(OP_SYNC_ACK, 60, 0, 0, 0, {4'b0, 4'(port0_sync.request.sync.id)}), 1);
      pool.send_raw_on(2, 62, ingress_word(OP_RESTART_ACK, 62, 0, 0, 0, model.generation), 1);
    end
    wait_cycles(120);
    if (port0_sync.done) begin
      fail("sync done on an acknowledgment of agent 30 that came on port 0");
    end
    wait_sync(port0_sync, 1000);
    pool.ack_delay_min[30] = 1;
    pool.ack_delay_max[30] = 4;
    expect_targets(2, OP_INV_PAGE, 1, 21, 0, 0, agent_bits(30), "by page after dropped invalidations from foreign ports");
    sync_and_wait(2);
  endtask

  // Two operations at a given distance in one bank, with fillers to bank 0 between them
  function automatic void fillers(int count);
    for (int i = 0; i < count; i++) begin
      void'(fill_at(13, 0, 100 + random_below(20), 0, 0));
    end
  endfunction

  task automatic test_bypass();
    start_hub();
    leave_broadcast(0);

    // Fills of one new context at distances 1 to 3 take one way
    $display("cycle %0d: fills of one context at distances 1 to 3", cycle);
    for (int d = 1; d <= 3; d++) begin
      void'(fill_at(1, 3, 20 + d, 0, 0));
      fillers(d - 1);
      void'(fill_at(3, 3, 20 + d, 0, 0));
      wait_quiet(5, 1000);
      for (int i = 1; i < 4; i++) begin
        void'(fill_at(3 + i, 3, 20 + d, i, 0));
      end
      wait_quiet(5, 1000);
      expect_targets(2, OP_INV_PAGE, 3, 20 + d, 0, 0, agent_bits(1, 3), $sformatf("context filled twice at distance %0d", d));
    end
    void'(fill_at(7, 3, 30, 0, 0));
    void'(fill_at(20, 3, 30, 0, 0));
    wait_quiet(5, 1000);
    for (int i = 1; i < 4; i++) begin
      void'(fill_at(3 + i, 3, 30, i, 0));
    end
    wait_quiet(5, 1000);
    expect_targets(2, OP_INV_PAGE, 3, 30, 0, 0, agent_bits(7, 20), "context filled from two ports in one cycle");
    sync_and_wait(2);

    // Evict, then look up the victim or the new context at distances 1 to 3
    $display("cycle %0d: evict then invalidate at distances 1 to 3", cycle);
    for (int variant = 0; variant < 2; variant++) begin
      for (int d = 1; d <= 3; d++) begin
        int set;
        set = 40 + 4 * variant + d;
        for (int i = 0; i < 4; i++) begin
          void'(fill_at(8 + i, 3, set, i, 0));
        end
        wait_quiet(5, 1000);
        void'(fill_at(12, 3, set, 4, 0));
        fillers(d - 1);
        if (variant == 0) begin
          void'(invalidate_at(2, OP_INV_ASID, 3, set, 0, 0));
        end else begin
          void'(invalidate_at(2, OP_INV_PAGE, 3, set, 4, 0));
        end
        wait_quiet(5, 1000);
        sync_and_wait(2);
        wait_quiet(300, 4000);
        settle_shadow();
        expect_targets(2, OP_INV_PAGE, 3, set, 4, 0, agent_bits(12), $sformatf("new context after evict and lookup at distance %0d", d));
        expect_targets(2, OP_INV_PAGE, 3, set, 1, 0, agent_bits(9), $sformatf("neighbour after evict and lookup at distance %0d", d));
        sync_and_wait(2);
      end
    end

    // Two new contexts one to three cycles apart write one tag word
    $display("cycle %0d: shared tag word", cycle);
    for (int d = 1; d <= 3; d++) begin
      int set;
      set = 60 + d;
      void'(fill_at(1, 3, set, 0, 0));
      fillers(d - 1);
      void'(fill_at(2, 3, set, 1, 0));
      fillers(d - 1);
      void'(fill_at(3, 3, set, 2, 0));
      fillers(d - 1);
      void'(fill_at(4, 3, set, 3, 0));
      wait_quiet(5, 1000);
      for (int i = 0; i < 4; i++) begin
        expect_targets(5, OP_INV_PAGE, 3, set, i, 0, agent_bits(1 + i), $sformatf("way %0d of a tag word written at distance %0d", i, d));
      end
      sync_and_wait(5);
    end
  endtask

  task automatic test_random();

    // Small mesh stop buffers, down to one entry with the second seed: an unsent message
    // with no targets must use no credit
    mesh.inv_depth[1] = 2;
    mesh.inv_depth[3] = (seed_value == 1) ? 3 : 1;
    mesh.cpl_depth[2] = (seed_value == 1) ? 2 : 1;
    start_hub();
    leave_broadcast(0);
    for (int a = 0; a < AGENTS; a++) begin
      pool.ack_delay_min[a] = 1;
      pool.ack_delay_max[a] = (a % 5 == 0) ? 200 : 8;
    end
    pool.walk_min = 3;
    pool.walk_max = 40;
    mixed_sync_percent = 6;
    traffic_kind = TRAFFIC_MIXED;
    wait_cycles(4000);
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(50, 8000);
    settle_shadow();
    for (int p = 0; p < PORTS; p++) begin
      void'(pool.send_invalidation(14 * p + 1, OP_INV_ALL, 0, 0, 0));
      void'(pool.send_sync(14 * p + 1));
    end
    wait_quiet(50, 4000);
    $display("cycle %0d: %0d fills acknowledged, %0d invalidations, %0d evictions, %0d walks cancelled, %0d ownership checks",
             cycle, mesh.fill_acks, mesh.invalidations, mesh.evictions, pool.cancels, pool.checks_made);
  endtask

  // Hung tests, each stopped by a watchdog
  task automatic test_hang_credits();
    start_hub();

    // Port 0's mesh stop holds its invalidation channel and so returns no credit
    $display("cycle %0d: port 0 holds its invalidation channel", cycle);
    mesh.inv_hold[0] = 1;
    for (int i = 0; i < 20; i++) begin
      void'(invalidate_at(1, OP_INV_PAGE, i % BANKS, i, 0, 0));
    end
    wait_quiet(20, 10000);
    fail("the hub came to rest with port 0's invalidation channel held");
  endtask

  task automatic test_hang_idle();
    start_hub();

    // Wait for a fill acknowledgment that no request asks for
    $display("cycle %0d: waiting for a fill acknowledgment with no fill sent", cycle);
    while (mesh.fill_acks == 0) begin
      wait_cycles(100);
    end
    fail("a fill acknowledgment came with no fill sent");
  endtask

  task automatic test_hang_ring();
    bit [7:0] value;
    start_hub();

    // Poll CORRECTED of bank 0, which no error counts up
    $display("cycle %0d: polling CORRECTED of bank 0 for an error that was never injected", cycle);
    do begin
      ring_read(1, 8'h03, value);
    end while (value == 0);
    fail("CORRECTED of bank 0 counts an error that was never injected");
  endtask

  event hang_start;
  event hang_done;

  initial begin
    forever begin
      @(hang_start);
      case (test_name)
        "hang_credits": test_hang_credits();
        "hang_idle": test_hang_idle();
        "hang_ring": test_hang_ring();
        default: ;
      endcase
      -> hang_done;
    end
  end

  // Write and read every register of every node through the ring
  typedef struct packed {
    bit [7:0] byte0;
    bit [7:0] address;
    bit [7:0] data;
    bit [7:0] expected;
  } burst_entry_t;

  burst_entry_t burst[$];
  bit [7:0]     top_value [7];
  bit [7:0]     bank_value [BANKS][6];
  bit [7:0]     inject_bit_value [BANKS];

  function automatic void burst_write(int node, bit [7:0] address, bit [7:0] data);
    burst.push_back({4'b1000, 4'(node), address, data, 8'h00});
  endfunction

  function automatic void burst_read(int node, bit [7:0] address, bit [7:0] expected);
    burst.push_back({4'b0000, 4'(node), address, 8'h00, expected});
  endfunction

  // Queue a read of every register that the map lists, and of a few unused addresses
  function automatic void burst_read_all(bit top, bit banks, bit unused);
    if (top) begin
      for (int address = 0; address < 7; address++) begin
        burst_read(0, 8'(address), top_value[address]);
      end
      if (unused) begin
        burst_read(0, 8'h07, 8'h00);
        burst_read(0, 8'hff, 8'h00);
      end
    end
    if (banks) begin
      for (int k = 0; k < BANKS; k++) begin
        for (int address = 0; address < 6; address++) begin
          burst_read(1 + k, 8'(address), bank_value[k][address]);
        end
        burst_read(1 + k, 8'h07, inject_bit_value[k]);
        if (unused) begin
          burst_read(1 + k, 8'h06, 8'h00);
          burst_read(1 + k, 8'hff, 8'h00);
        end
      end
    end
  endfunction

  // Send the queued frames one idle cycle apart and check each answer in order
  task automatic burst_run(input string what);
    int count;
    int waited;
    ring_frame_t frame;
    int first_cycle;
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
    end
    ring_frames.delete();
    count = burst.size();
    foreach (burst[i]) begin
      ring_tx.push_back({2'b11, burst[i].byte0});
      ring_tx.push_back({2'b01, burst[i].address});
      ring_tx.push_back({2'b01, burst[i].data});
      ring_tx.push_back(10'b0);
    end
    ring_tx.push_back(10'b0);
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
    end
    waited = 0;
    while (ring_frames.size() < count && waited < 24) begin
      @(negedge ring_clk);
      waited++;
    end
    #1;
    if (ring_frames.size() != count) begin
      fail($sformatf("%s: %0d ring frames sent back to back, %0d came back", what, count, ring_frames.size()));
    end
    for (int i = 0; i < count && ring_frames.size() > 0; i++) begin
      frame = ring_frames.pop_front();
      if (i == 0) begin
        first_cycle = frame.first_cycle;
      end
      if (frame.length != 3 || frame.first_cycle != first_cycle + 4 * i) begin
        fail($sformatf("%s: frame %0d came back with %0d bytes at ring cycle %0d, expected 3 bytes at %0d", what, i,
                       frame.length, frame.first_cycle, first_cycle + 4 * i));
      end
      if (frame.bytes[31:24] != (burst[i].byte0 | 8'h40) || frame.bytes[23:16] != burst[i].address) begin
        fail($sformatf("%s: frame %02h %02h came back as %02h %02h, expected done set", what, burst[i].byte0,
                       burst[i].address, frame.bytes[31:24], frame.bytes[23:16]));
      end
      if (burst[i].byte0[7] && frame.bytes[15:8] != burst[i].data) begin
        fail($sformatf("%s: write of node %0d address %02h changed its data byte from %02h to %02h", what,
                       burst[i].byte0[3:0], burst[i].address, burst[i].data, frame.bytes[15:8]));
      end
      if (!burst[i].byte0[7] && frame.bytes[15:8] != burst[i].expected) begin
        fail($sformatf("%s: node %0d register %02h reads %02h, expected %02h", what, burst[i].byte0[3:0],
                       burst[i].address, frame.bytes[15:8], burst[i].expected));
      end
    end
    if (count > 0 && frame.first_cycle - ring_start_cycle != 9) begin
      fail($sformatf("%s: the last frame left %0d ring cycles after it entered, not 9", what,
                     frame.first_cycle - ring_start_cycle));
    end
    burst.delete();
  endtask

  task automatic read_back(input bit top, input bit banks, input bit unused, input string what);
    $display("cycle %0d: reading back, %s", cycle, what);
    burst_read_all(top, banks, unused);
    burst_run(what);
  endtask

  function automatic int filler_agent(int bank);
    return 14 * (bank % PORTS) + 2 + bank / PORTS;
  endfunction

  // Fill one context in a set of every bank, then look each one up by page
  task automatic fill_and_look_up(input int set, input int kind, input string what);
    op_rec lookups [BANKS];
    bit [55:0] expected;
    for (int b = 0; b < BANKS; b++) begin
      void'(fill_at(filler_agent(b), b, set, 0, 0));
    end
    wait_quiet(5, 2000);
    for (int b = 0; b < BANKS; b++) begin
      lookups[b] = invalidate_at(14 * (b % PORTS) + 12, OP_INV_PAGE, b, set, 0, 0);
    end
    wait_quiet(5, 2000);
    for (int b = 0; b < BANKS; b++) begin
      expected = (kind == INJECT_PARITY || kind == INJECT_DOUBLE) ? ALL_AGENTS : agent_bits(filler_agent(b));
      if (!lookups[b].message_seen || lookups[b].targets_seen != expected) begin
        fail($sformatf("%s: bank %0d set %0d by page expected targets %014h, got %s %014h", what, b, set, expected,
                       lookups[b].message_seen ? "" : "no message", lookups[b].targets_seen));
      end
    end
  endtask

  // Arm one error in every bank through its own INJECT, and let a fill and a lookup meet it
  task automatic error_round(input int kind, input int set, input bit counting, input string what);
    for (int k = 0; k < BANKS; k++) begin
      burst_write(1 + k, 8'h02, 8'(kind));
    end
    burst_run({what, ": INJECT writes"});
    wait_cycles(40);
    for (int k = 0; k < BANKS; k++) begin
      burst_read(1 + k, 8'h02, 8'(kind));
      model.inject_pending[k] |= kind;
    end
    burst_run({what, ": INJECT waits for its write"});
    fill_and_look_up(set, kind, what);
    for (int k = 0; k < BANKS; k++) begin
      if (counting) begin
        bank_value[k][kind == INJECT_SINGLE ? 3 : (kind == INJECT_DOUBLE ? 4 : 5)] += 1;
      end
    end
  endtask

  // Register file writes, as the macro model records them
  typedef struct {
    int        bank;
    int        memory;
    int        address;
    bit [63:0] mask;
    bit [63:0] word;
    string     path;
  } stored_write;

  stored_write stored[$];
  bit [63:0]   tag_words [BANKS][2][SETS];
  bit          tag_words_known [BANKS][2][SETS];
  int          words_checked;
  int          errors_checked;

  function automatic string memory_name(int memory);
    return memory < 2 ? $sformatf("u_tag%0d", memory) : $sformatf("u_bitmap%0d", memory - 2);
  endfunction

  // Read the digit after a name in an instance path, or -1. A netlist gives the macro an
  // escaped flat name such as \u_bitmap2.u_macro, which the search also finds.
  function automatic int digit_after(string path, string name);
    for (int i = 0; i + name.len() < path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name && path[i + name.len()] >= "0" && path[i + name.len()] <= "9") begin
        return path[i + name.len()] - "0";
      end
    end
    return -1;
  endfunction

  // Move the model's records into the bench's list
  function automatic void take_writes();
    stored_write entry;
    foreach (fakeregfile_record_pkg::writes[i]) begin
      entry.path = fakeregfile_record_pkg::writes[i].path;
      entry.address = fakeregfile_record_pkg::writes[i].address;
      entry.mask = fakeregfile_record_pkg::writes[i].mask;
      entry.word = fakeregfile_record_pkg::writes[i].word;
      entry.bank = digit_after(entry.path, "u_bank");
      entry.memory = digit_after(entry.path, "u_bitmap");
      entry.memory = entry.memory >= 0 ? 2 + entry.memory : digit_after(entry.path, "u_tag");
      if (entry.bank < 0 || entry.memory < 0 || entry.memory > 5) begin
        fail($sformatf("register file write from an instance that is not a bank's tag or bitmap memory: %s", entry.path));
      end else begin
        stored.push_back(entry);
      end
    end
    fakeregfile_record_pkg::writes.delete();
  endfunction

  // Start or stop comparing register file writes with the model's
  function automatic void record_writes(bit on);
    fakeregfile_record_pkg::writes.delete();
    fakeregfile_record_pkg::recording = on;
    stored.delete();
    model.predicted.delete();
    model.predict_writes = on;
  endfunction

  // Each write that the model predicts must have been made, in order per word, and no other
  function automatic void check_writes(string what);
    sram_write expected;
    stored_write found;
    bit [63:0] mask;
    bit [22:0] field;
    bit [22:0] other;
    bit [22:0] other_before;
    int index;
    take_writes();
    while (model.predicted.size() > 0) begin
      expected = model.predicted.pop_front();
      index = -1;
      foreach (stored[i]) begin
        if (index < 0 && stored[i].bank == expected.bank && stored[i].memory == expected.memory &&
            stored[i].address == expected.set) begin
          index = i;
        end
      end
      if (index < 0) begin
        fail($sformatf("%s: no write of %s of bank %0d at set %0d, predicted at cycle %0d", what,
                       memory_name(expected.memory), expected.bank, expected.set, expected.cycle));
        continue;
      end
      found = stored[index];
      stored.delete(index);
      words_checked++;
      if (expected.flip != 0) begin
        errors_checked++;
      end

      // Bitmap: the encoded word with exactly the injected bits flipped
      if (expected.memory >= 2) begin
        if (found.mask != {64{1'b1}} || found.word != expected.word) begin
          fail($sformatf("%s: bank %0d %s set %0d stored %016h (mask %016h), expected %016h; bits %016h differ from the clean word, %016h expected",
                         what, expected.bank, memory_name(expected.memory), expected.set, found.word, found.mask,
                         expected.word, found.word ^ expected.word ^ expected.flip, expected.flip));
        end
        continue;
      end

      // Tag: the way's own field, with the other way's field and the unused bits as before
      mask = expected.way % 2 ? {{18{1'b1}}, {23{1'b1}}, 23'd0} : {{18{1'b1}}, 23'd0, {23{1'b1}}};
      field = expected.way % 2 ? found.word[45:23] : found.word[22:0];
      other = expected.way % 2 ? found.word[22:0] : found.word[45:23];
      other_before = expected.way % 2 ? tag_words[expected.bank][expected.memory][expected.set][22:0] :
                                        tag_words[expected.bank][expected.memory][expected.set][45:23];
      if (found.mask != mask || found.word[63:46] != 0) begin
        fail($sformatf("%s: bank %0d %s set %0d for way %0d written with mask %016h, stored %016h", what, expected.bank,
                       memory_name(expected.memory), expected.set, expected.way, found.mask, found.word));
      end
      if (field != expected.word[22:0]) begin
        fail($sformatf("%s: bank %0d way %0d set %0d stored tag field %06h, expected %06h; bits %06h differ from the clean field, %06h expected",
                       what, expected.bank, expected.way, expected.set, field, expected.word[22:0],
                       field ^ expected.word[22:0] ^ expected.flip[22:0], expected.flip[22:0]));
      end
      if (tag_words_known[expected.bank][expected.memory][expected.set] && other != other_before) begin
        fail($sformatf("%s: a tag write of bank %0d way %0d set %0d changed the other way's field from %06h to %06h", what,
                       expected.bank, expected.way, expected.set, other_before, other));
      end
      tag_words[expected.bank][expected.memory][expected.set] = found.word;
      tag_words_known[expected.bank][expected.memory][expected.set] = 1;
    end
    foreach (stored[i]) begin
      fail($sformatf("%s: unexpected write of %s of bank %0d at set %0d, stored %016h", what, memory_name(stored[i].memory),
                     stored[i].bank, stored[i].address, stored[i].word));
    end
    stored.delete();
  endfunction

  // Write INJECT_BIT through the ring; the core copy takes it once the write has crossed
  task automatic set_inject_bit(input int node, input bit [5:0] position);
    ring_write(node, 8'h07, {2'b00, position});
    wait_cycles(40);
    for (int b = 0; b < BANKS; b++) begin
      if (node == 15 || node == 1 + b) begin
        model.inject_bit[b] = position;
      end
    end
  endtask

  task automatic ring_reset_at_rest();
    @(negedge ring_clk);
    #(1.7);
    ring_rst_n = 0;
    ring_reset_cycle = ring_cycle;
    repeat (5) @(negedge ring_clk);
    #(2.3);
    ring_rst_n = 1;
    release_ring_cycle = ring_cycle;
    ring_frames.delete();
    wait_ring_copies();
  endtask

  task automatic test_registers();
    ring_frame_t result;
    bit received;
    start_hub();

    // Check the defaults after power-on
    top_value = '{8'h48, 8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00};
    for (int k = 0; k < BANKS; k++) begin
      bank_value[k] = '{8'h10 + 8'(k), 8'h01, 8'h00, 8'h00, 8'h00, 8'h00};
    end
    read_back(1, 1, 1, "defaults after power-on");

    // Write read-only registers and unused addresses, which changes nothing
    foreach (top_value[address]) begin
      if (address != 1 && address != 2 && address != 3) begin
        burst_write(0, 8'(address), 8'hff);
      end
    end
    burst_write(0, 8'h07, 8'hff);
    burst_write(0, 8'hff, 8'hff);
    for (int k = 0; k < BANKS; k++) begin
      burst_write(1 + k, 8'h00, 8'hff);
      burst_write(1 + k, 8'h06, 8'hff);
      burst_write(1 + k, 8'hff, 8'hff);
    end
    burst_run("writes to read-only and unused addresses");
    wait_cycles(60);
    read_back(1, 1, 1, "after writes to read-only and unused addresses");

    // Read node 15, which no node answers
    ring_frame(8'h0f, 8'h01, 8'h00, 3, result, received);
    if (!received || result.length != 3 || result.bytes[31:8] != 24'h0f0100) begin
      fail($sformatf("a read of node 15 came back as %0d bytes %08h, expected 0f 01 00 unchanged", result.length,
                     result.bytes));
    end

    // Set FILTER with the unlisted bits of CONTROL, and see the core filter
    $display("cycle %0d: CONTROL and FILTER", cycle);
    void'(fill_at(3, 2, 5, 0, 1));
    wait_quiet(5, 1000);
    expect_targets(16, OP_INV_PAGE, 2, 5, 0, 1, ALL_AGENTS, "by page in broadcast mode");
    void'(pool.send_invalidation(0, OP_INV_ALL, 0, 0, 0));
    sync_and_wait(0);
    model.mode_uncertain = 1;
    ring_write(0, 8'h01, 8'hfd);
    wait_cycles(40);
    model.filter = 1;
    model.mode_uncertain = 0;
    top_value[1] = 8'h01;
    top_value[4] = 8'h00;
    read_back(1, 0, 0, "top node after CONTROL written as fd");
    expect_targets(16, OP_INV_PAGE, 2, 5, 0, 1, agent_bits(3), "by page once FILTER is set");
    sync_and_wait(16);

    // Clear COUNT in every bank, and see errors handled but not counted
    $display("cycle %0d: bank CONTROL with COUNT clear", cycle);
    for (int k = 0; k < BANKS; k++) begin
      burst_write(1 + k, 8'h01, 8'hfe);
      bank_value[k][1] = 8'h00;
    end
    burst_run("CONTROL writes with COUNT clear");
    wait_cycles(40);
    read_back(0, 1, 0, "bank nodes after CONTROL written as fe");
    error_round(INJECT_SINGLE, 100, 0, "single-bit error with COUNT clear");
    error_round(INJECT_DOUBLE, 101, 0, "double-bit error with COUNT clear");
    error_round(INJECT_PARITY, 102, 0, "tag parity error with COUNT clear");
    wait_cycles(60);
    read_back(0, 1, 0, "no error counted with COUNT clear");

    // Set COUNT again, and count one error of each kind
    $display("cycle %0d: bank CONTROL with COUNT set", cycle);
    for (int k = 0; k < BANKS; k++) begin
      burst_write(1 + k, 8'h01, 8'hff);
      bank_value[k][1] = 8'h01;
    end
    burst_run("CONTROL writes with COUNT set");
    wait_cycles(40);
    error_round(INJECT_SINGLE, 103, 1, "single-bit error with COUNT set");
    error_round(INJECT_DOUBLE, 104, 1, "double-bit error with COUNT set");
    error_round(INJECT_PARITY, 105, 1, "tag parity error with COUNT set");
    wait_cycles(60);
    read_back(0, 1, 0, "one error of each kind counted");

    // Clear each counter by a write of any value, the others kept
    for (int address = 3; address < 6; address++) begin
      for (int k = 0; k < BANKS; k++) begin
        burst_write(1 + k, 8'(address), address == 3 ? 8'ha5 : (address == 4 ? 8'h5a : 8'hff));
        bank_value[k][address] = 8'h00;
      end
      burst_run($sformatf("counter writes at %02h", address));
      wait_cycles(60);
      read_back(0, 1, 0, $sformatf("after a write of the counter at %02h", address));
    end

    // Write INJECT, then withdraw its bits by a write of 0
    $display("cycle %0d: INJECT written and withdrawn", cycle);
    for (int k = 0; k < BANKS; k++) begin
      burst_write(1 + k, 8'h02, 8'hff);
      bank_value[k][2] = 8'h07;
    end
    burst_run("INJECT writes of ff");
    wait_cycles(40);
    read_back(0, 1, 0, "INJECT written as ff");
    for (int k = 0; k < BANKS; k++) begin
      burst_write(1 + k, 8'h02, 8'h00);
      bank_value[k][2] = 8'h00;
    end
    burst_run("INJECT writes of 00");
    wait_cycles(40);
    read_back(0, 1, 0, "INJECT written as 00");
    fill_and_look_up(106, 0, "fill after INJECT was withdrawn");
    wait_cycles(60);
    read_back(0, 1, 0, "no error after INJECT was withdrawn");

    // Write CONTROL to node 15, which reaches every bank but not the top
    $display("cycle %0d: CONTROL written to node 15", cycle);
    burst_write(15, 8'h01, 8'h00);
    burst_run("CONTROL write to node 15");
    for (int k = 0; k < BANKS; k++) begin
      bank_value[k][1] = 8'h00;
    end
    wait_cycles(40);
    read_back(1, 1, 0, "after CONTROL written as 00 to node 15");
    burst_write(15, 8'h01, 8'h01);
    burst_run("CONTROL write to node 15");
    for (int k = 0; k < BANKS; k++) begin
      bank_value[k][1] = 8'h01;
    end
    wait_cycles(40);
    read_back(0, 1, 0, "after CONTROL written as 01 to node 15");

    // Write FLUSH with FILTER, and see the core return to broadcast mode
    $display("cycle %0d: flush and seed change", cycle);
    wait_quiet(10, 4000);
    model.mode_uncertain = 1;
    ring_write(0, 8'h01, 8'hff);
    wait_cycles(60);
    model.flush();
    model.mode_uncertain = 0;
    top_value[1] = 8'h00;
    top_value[4] = 8'h01;
    read_back(1, 0, 0, "top node after CONTROL written as ff");

    // Write the seed registers, then check the seed that the core takes
    burst_write(0, 8'h02, 8'hff);
    burst_write(0, 8'h03, 8'hff);
    burst_run("seed writes of ff");
    top_value[2] = 8'hff;
    top_value[3] = 8'h03;
    read_back(1, 0, 0, "seed written as ff");
    burst_write(0, 8'h02, 8'h5a);
    burst_write(0, 8'h03, 8'hfe);
    burst_run("seed writes of 5a and fe");
    top_value[2] = 8'h5a;
    top_value[3] = 8'h02;
    wait_cycles(40);
    model.seed = 10'h25a;
    read_back(1, 0, 0, "seed written as 25a");
    leave_broadcast(0);
    top_value[1] = 8'h01;
    top_value[4] = 8'h00;
    check_seed_bank(1, 16, "seed 25a");
    bank_value[1][3] += 1;

    // Check that the flush cleared the poisoned ways of set 102
    fill_and_look_up(102, 0, "set 102 after the flush");
    wait_cycles(60);
    read_back(1, 1, 0, "after the seed change");

    // Reset the ring at rest, which keeps the core copies and the counters
    $display("cycle %0d: ring reset", cycle);
    ring_reset_at_rest();
    top_value[2] = 8'h00;
    top_value[3] = 8'h00;
    read_back(1, 1, 1, "after a ring reset");
    check_seed_bank(3, 9, "seed 25a kept by the core over a ring reset");
    bank_value[3][3] += 1;
    wait_cycles(60);
    read_back(1, 1, 0, "at the end");

    // INJECT_BIT, in a process of its own
    -> inject_bit_start;
    @(inject_bit_done);
  endtask

  // Read INJECT_BIT of every bank, and the same address of the top, which is unused
  task automatic read_inject_bits(input string what);
    $display("cycle %0d: reading back, %s", cycle, what);
    burst_read(0, 8'h07, 8'h00);
    for (int k = 0; k < BANKS; k++) begin
      burst_read(1 + k, 8'h07, inject_bit_value[k]);
    end
    burst_run(what);
  endtask

  // INJECT_BIT: ring and core copies, and the position that an error takes
  task automatic inject_bit_registers();
    bit [5:0] values [BANKS] = '{6'h3f, 6'h01, 6'h02, 6'h04, 6'h08, 6'h10, 6'h20, 6'h2a};

    // Write each bank's own value with bits 7:6 set, then one value to node 15
    $display("cycle %0d: INJECT_BIT of every bank", cycle);
    for (int k = 0; k < BANKS; k++) begin
      burst_write(1 + k, 8'h07, {2'b11, values[k]});
      inject_bit_value[k] = {2'b00, values[k]};
    end
    burst_run("INJECT_BIT writes");
    wait_cycles(40);
    read_inject_bits("INJECT_BIT written in every bank");
    burst_write(15, 8'h07, 8'h95);
    burst_run("INJECT_BIT write to node 15");
    wait_cycles(40);
    for (int k = 0; k < BANKS; k++) begin
      inject_bit_value[k] = 8'h15;
      model.inject_bit[k] = 6'h15;
    end
    read_inject_bits("INJECT_BIT written to node 15");
    record_writes(1);

    // INJECT_BIT written while an error waits: the error takes the new position
    $display("cycle %0d: INJECT_BIT written between INJECT and the write that takes the error", cycle);
    set_inject_bit(5, 6'd40);
    inject(4, INJECT_PARITY | INJECT_SINGLE);
    set_inject_bit(5, 6'd13);
    inject_bit_value[4] = 8'd13;
    ring_expect(5, 8'h02, 8'(INJECT_PARITY | INJECT_SINGLE), 8'h07, "INJECT after a write of INJECT_BIT");
    void'(fill_at(filler_agent(4), 4, 60, 30, 0));
    wait_quiet(5, 2000);
    check_writes("error taken after INJECT_BIT changed from 40 to 13");

    // A ring reset alone: INJECT_BIT reads 0, and the core keeps its position. The
    // write sets bits 7:6, which the core must ignore too.
    $display("cycle %0d: INJECT_BIT over a ring reset", cycle);
    ring_write(3, 8'h07, 8'hd3);
    wait_cycles(40);
    model.inject_bit[2] = 6'd19;
    ring_reset_at_rest();
    for (int k = 0; k < BANKS; k++) begin
      inject_bit_value[k] = 8'h00;
    end
    top_value[2] = 8'h00;
    top_value[3] = 8'h00;
    read_back(1, 1, 1, "INJECT_BIT after a ring reset");
    inject(2, INJECT_SINGLE);
    void'(fill_at(filler_agent(2), 2, 61, 30, 0));
    wait_quiet(5, 2000);
    check_writes("error at the core's position 19 after a ring reset");
    expect_targets(14 * (2 % PORTS) + 12, OP_INV_PAGE, 2, 61, 30, 0, agent_bits(filler_agent(2)),
                   "by page after an error at position 19");
    wait_cycles(60);
    bank_value[2][3] += 1;
    ring_expect(3, 8'h03, bank_value[2][3], 8'hff, "CORRECTED after an error at position 19");
    check_writes("correction of the error at position 19");

    // A core reset alone: INJECT_BIT still reads its value, and the core takes position 0
    $display("cycle %0d: INJECT_BIT over a core reset", cycle);
    set_inject_bit(2, 6'd45);
    inject_bit_value[1] = 8'd45;
    ring_expect(2, 8'h07, 8'd45, 8'hff, "INJECT_BIT before a core reset");
    assert_core_reset(6);
    wait_restarted(2000);
    wait_quiet(50, 4000);
    repeat (70) @(negedge ring_clk);
    ring_expect(2, 8'h07, 8'd45, 8'hff, "INJECT_BIT after a core reset alone");
    inject(1, INJECT_SINGLE);
    void'(fill_at(filler_agent(1), 1, 62, 30, 0));
    wait_quiet(5, 2000);
    check_writes("error at position 0 after a core reset");
    expect_targets(14 * (1 % PORTS) + 12, OP_INV_PAGE, 1, 62, 30, 0, ALL_AGENTS, "by page after a core reset");
    wait_cycles(60);
    ring_expect(2, 8'h03, 8'd1, 8'hff, "CORRECTED after an error at position 0");
    check_writes("correction of the error at position 0");
    record_writes(0);
    $display("cycle %0d: %0d register file writes checked, %0d of them with an injected error", cycle, words_checked,
             errors_checked);
  endtask

  // Any-bit injection: every position in every way of every bank
  localparam int SINGLE_SET = 5;
  localparam int DOUBLE_SET = 9;
  localparam int TAG_SETS = 64;

  int expected_counts [BANKS][3];

  function automatic int bank_port_agent(int bank, int n);
    return 14 * (bank % PORTS) + 1 + n % 13;
  endfunction

  // Compare the error counters with the errors met since the last check, then clear them
  task automatic check_error_counts(input string what);
    wait_cycles(60);
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 3; i++) begin
        burst_read(1 + b, 8'h03 + 8'(i), 8'(expected_counts[b][i]));
        expected_counts[b][i] = 0;
      end
    end
    burst_run({what, ": CORRECTED, UNCORRECTABLE and PARITY"});
    for (int i = 0; i < 3; i++) begin
      burst_write(15, 8'h03 + 8'(i), 8'h00);
    end
    burst_run({what, ": counters cleared"});
  endtask

  // One error of each kind at one position, in one way of each bank that takes part
  task automatic inject_round(input int position, input int way);
    bit active [BANKS];
    int tag_set;
    tag_set = TAG_SETS + position;
    for (int b = 0; b < BANKS; b++) begin
      active[b] = 1;
    end

    // Arm one error of each kind in every bank, at the position of this round
    if (way == 0) begin
      burst_write(15, 8'h07, 8'(position));
    end
    burst_write(15, 8'h02, 8'(INJECT_PARITY | INJECT_SINGLE | INJECT_DOUBLE));
    burst_run($sformatf("INJECT for position %0d way %0d", position, way));
    wait_cycles(24);
    for (int b = 0; b < BANKS; b++) begin
      model.inject_bit[b] = 6'(position);
      model.inject_pending[b] = INJECT_PARITY | INJECT_SINGLE | INJECT_DOUBLE;
    end

    // Single error by a hit in one set, double by a hit in another, tag by a miss in a third
    for (int b = 0; b < BANKS; b++) begin
      if (active[b]) begin
        void'(fill_at(bank_port_agent(b, position + way), b, SINGLE_SET, way, 0));
        void'(fill_at(bank_port_agent(b, position + way + 1), b, DOUBLE_SET, way, 0));
        void'(fill_at(bank_port_agent(b, position), b, tag_set, 10 + way, 0));
      end
    end
    wait_quiet(2, 2000);
    for (int b = 0; b < BANKS; b++) begin
      bit [31:0] context_id;
      context_id = context_at(b, tag_set, 10 + way);
      if (active[b] && (model.inject_pending[b] != 0 || model.find_way(b, tag_set, context_id[31:16], context_id[15:0]) != way)) begin
        fail($sformatf("bank %0d position %0d way %0d: the fills did not take every error, or the tag went to another way", b,
                       position, way));
      end
    end
    check_writes($sformatf("injection at position %0d in way %0d", position, way));

    // Lookups that meet each error: corrected, uncorrectable, poisoned
    for (int b = 0; b < BANKS; b++) begin
      if (active[b]) begin
        void'(invalidate_at(14 * (b % PORTS), OP_INV_PAGE, b, SINGLE_SET, way, 0));
        void'(invalidate_at(14 * (b % PORTS), OP_INV_PAGE, b, DOUBLE_SET, way, 0));
        void'(invalidate_at(14 * (b % PORTS), OP_INV_PAGE, b, tag_set, 10 + way, 0));
        expected_counts[b][0]++;
        expected_counts[b][1]++;
        expected_counts[b][2]++;
      end
    end
    wait_quiet(2, 2000);
    check_writes($sformatf("lookups after the injection at position %0d in way %0d", position, way));
  endtask

  task automatic test_inject_any();
    int corrected_seen;
    int uncorrectable_seen;
    start_hub();
    leave_broadcast(0);
    record_writes(1);

    // Four contexts in the sets that take the bitmap errors, one per way
    for (int way = 0; way < WAYS; way++) begin
      for (int b = 0; b < BANKS; b++) begin
        void'(fill_at(bank_port_agent(b, way), b, SINGLE_SET, way, 0));
        void'(fill_at(bank_port_agent(b, way + 5), b, DOUBLE_SET, way, 0));
      end
      wait_quiet(2, 2000);
    end
    check_writes("contexts for the bitmap errors");

    // Every position in every way
    for (int position = 0; position < 64; position++) begin
      if (position % 16 == 0) begin
        $display("cycle %0d: positions %0d to %0d", cycle, position, position + 15);
      end
      for (int way = 0; way < WAYS; way++) begin
        inject_round(position, way);
      end
      if (position % 16 == 15) begin
        check_error_counts($sformatf("positions up to %0d", position));
      end
    end

    // Withdraw the errors still armed in banks that took no traffic
    ring_write(15, 8'h02, 8'h00);
    wait_cycles(40);
    for (int b = 0; b < BANKS; b++) begin
      model.inject_pending[b] = 0;
    end
    ring_expect(3, 8'h02, 8'h00, 8'hff, "INJECT after a write of 0 to node 15");

    // A rewrite within three cycles of the corrupting write leaves a clean word. Both fills
    // come from port 0 with a fill to bank 4 between them, so that they are two cycles apart at bank 0.
    $display("cycle %0d: rewrite within three cycles at positions 37 and 50", cycle);
    corrected_seen = model.corrected_seen[0];
    uncorrectable_seen = model.uncorrectable_seen[0];
    for (int kind = 0; kind < 2; kind++) begin
      set_inject_bit(1, kind ? 6'd50 : 6'd37);
      inject(0, kind ? INJECT_DOUBLE : INJECT_SINGLE);
      void'(fill_at(1, 0, kind ? DOUBLE_SET : SINGLE_SET, 2, 0));
      void'(fill_at(2, 4, 30, 0, 0));
      void'(fill_at(3, 0, kind ? DOUBLE_SET : SINGLE_SET, 2, 0));
      wait_quiet(2, 2000);
      if (model.corrected_seen[0] != corrected_seen || model.uncorrectable_seen[0] != uncorrectable_seen) begin
        fail($sformatf("the rewrite of the word with the %s error did not come within three cycles", kind ? "double" : "single"));
      end
      void'(invalidate_at(0, OP_INV_PAGE, 0, kind ? DOUBLE_SET : SINGLE_SET, 2, 0));
      wait_quiet(2, 2000);
    end
    check_writes("rewrites within three cycles");
    check_error_counts("rewrites within three cycles");

    // Evict every way of the sets whose words were uncorrectable: each eviction goes to all agents
    $display("cycle %0d: evictions of broadcast entries", cycle);
    for (int n = 0; n < WAYS; n++) begin
      for (int b = 0; b < BANKS; b++) begin
        int victim;
        victim = model.plru_victim(b, DOUBLE_SET);
        if (!model.bcast[b][DOUBLE_SET][victim]) begin
          fail($sformatf("bank %0d way %0d of set %0d does not hold the broadcast bit before its eviction", b, victim,
                         DOUBLE_SET));
        end
        void'(fill_at(bank_port_agent(b, n), b, DOUBLE_SET, 20 + n, 0));
      end
      wait_quiet(2, 2000);
    end
    check_writes("evictions of broadcast entries");
    for (int p = 0; p < PORTS; p++) begin
      void'(pool.send_sync(14 * p));
    end
    wait_quiet(300, 4000);
    settle_shadow();

    check_writes("end of the test");
    record_writes(0);
    $display("cycle %0d: %0d register file writes checked, %0d of them with an injected error", cycle, words_checked,
             errors_checked);
  endtask

  // Requests planned ahead, sent in order from each agent's home port
  typedef struct {
    bit [3:0]  op;
    int        agent;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [35:0] page;
  } planned_request;

  planned_request planned [PORTS][$];
  int             stream_bank [PORTS];
  bit [31:0]      stream_contexts [BANKS][2];
  int             stream_count [PORTS];

  function automatic bit [31:0] context_of(int bank, int set, bit [21:0] tag);
    return {tag[21:6], asid_for(bank, set, tag[21:6], tag[5:0], model.seed)};
  endfunction

  function automatic bit [21:0] random_tag();
    return 22'(random_next());
  endfunction

  function automatic bit [35:0] random_page();
    return {4'(random_next()), 32'(random_next())};
  endfunction

  function automatic void plan(bit [3:0] op, int agent, bit [31:0] context_id, bit [35:0] page);
    planned[agent / 14].push_back('{op, agent, context_id[31:16], context_id[15:0], page});
  endfunction

  function automatic int planned_left();
    int count;
    count = 0;
    for (int p = 0; p < PORTS; p++) begin
      count += planned[p].size();
    end
    return count;
  endfunction

  function automatic void traffic_planned();
    for (int p = 0; p < PORTS; p++) begin
      while (mesh.request_queue[p].size() < 6 && planned[p].size() > 0) begin
        planned_request item;
        item = planned[p][0];
        if (item.op == OP_FILL) begin
          if (pool.outstanding_fills(item.agent) > 40) begin
            break;
          end
          void'(pool.report_fill(item.agent, item.vmid, item.asid, item.page));
        end else if (item.op == OP_SYNC) begin
          void'(pool.send_sync(item.agent));
        end else begin
          void'(pool.send_invalidation(item.agent, item.op, item.vmid, item.asid, item.page));
        end
        void'(planned[p].pop_front());
      end
    end
  endfunction

  // Fills of two contexts in one set of a bank, from every agent of each port in turn
  function automatic void traffic_stream();
    for (int p = 0; p < PORTS; p++) begin
      while (mesh.request_queue[p].size() < 4) begin
        bit [31:0] context_id;
        int a;
        a = 14 * p + stream_count[p] % 14;
        if (pool.outstanding_fills(a) > 40) begin
          break;
        end
        context_id = stream_contexts[stream_bank[p]][stream_count[p] % 2];
        stream_count[p]++;
        void'(pool.report_fill(a, context_id[31:16], context_id[15:0], 36'(stream_count[p] % 4)));
      end
    end
  endfunction

  task automatic send_planned(input string what);
    int waited;
    waited = 0;
    traffic_kind = TRAFFIC_PLANNED;
    while (planned_left() > 0 && waited < 20000) begin
      @(step_done);
      waited++;
    end
    if (planned_left() > 0) begin
      fail($sformatf("%s: %0d planned requests still waiting after %0d cycles", what, planned_left(), waited));
      for (int p = 0; p < PORTS; p++) begin
        planned[p].delete();
      end
    end
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(5, 8000);
  endtask

  task automatic sync_every_port(input int offset);
    for (int p = 0; p < PORTS; p++) begin
      void'(pool.send_sync(14 * p + offset));
    end
    wait_quiet(50, 6000);
    settle_shadow();
  endtask

  // Tag compare and the fields of every result
  task automatic test_aliases();
    bit [31:0] pairs [BANKS][22][2];
    bit [31:0] patterns [BANKS][2][WAYS];
    bit [31:0] chain [BANKS][8];
    bit [31:0] poisoned_context [BANKS][WAYS];
    bit [31:0] neighbour [BANKS];
    int spacers [8] = '{0, 0, 1, 2, 0, 1, 2, 3};
    start_hub();
    leave_broadcast(0);

    // Pairs of contexts whose stored tags differ in one bit, in one set of each bank
    $display("cycle %0d: contexts that differ in one stored tag bit", cycle);
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < 22; t++) begin
        bit [21:0] tag;
        tag = random_tag() & ~(22'd1 << t);
        pairs[b][t][0] = context_of(b, 8 + t, tag);
        pairs[b][t][1] = context_of(b, 8 + t, tag | (22'd1 << t));
        plan(OP_FILL, (3 * b + t) % AGENTS, pairs[b][t][0], random_page());
        plan(OP_FILL, (3 * b + t + 23) % AGENTS, pairs[b][t][1], random_page());
      end
    end
    send_planned("fills of the pairs");
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < 22; t++) begin
        for (int k = 0; k < 2; k++) begin
          plan(OP_INV_PAGE, (5 * b + t + 11 * k) % AGENTS, pairs[b][t][k], random_page());
        end
      end
    end
    send_planned("lookups of the pairs");

    // Every agent bit set in one set and clear in another, in each way of every bank
    $display("cycle %0d: bitmaps of every agent in every way", cycle);
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int k = 0; k < 2; k++) begin
          patterns[b][k][w] = context_of(b, 40 + k, random_tag());
          plan(OP_FILL, 14 * (b % PORTS) + 2 * w + k, patterns[b][k][w], 0);
        end
      end
    end
    send_planned("first fill of each pattern");
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int a = 0; a < AGENTS; a++) begin
          if (a != 14 * (b % PORTS) + 2 * w + a % 2) begin
            plan(OP_FILL, a, patterns[b][a % 2][w], random_page());
          end
        end
      end
    end
    send_planned("agents of each pattern");
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 0; w < WAYS; w++) begin
        for (int k = 0; k < 2; k++) begin
          if (model.find_way(b, 40 + k, patterns[b][k][w][31:16], patterns[b][k][w][15:0]) != w) begin
            fail($sformatf("bank %0d set %0d: pattern %0d is not in way %0d", b, 40 + k, w, w));
          end
          plan(OP_INV_PAGE, (7 * b + 3 * w + k) % AGENTS, patterns[b][k][w], random_page());
        end
      end
    end
    send_planned("lookups of the patterns");

    // Ways 1 to 3 of set 120 poisoned in every bank, so that every fill evicts way 0
    $display("cycle %0d: evictions of way 0 one to four operations behind its install", cycle);
    for (int b = 0; b < BANKS; b++) begin
      poisoned_context[b][0] = context_of(b, 120, random_tag());
      plan(OP_FILL, 14 * (b % PORTS), poisoned_context[b][0], 0);
    end
    send_planned("way 0 of set 120");
    for (int w = 1; w < WAYS; w++) begin
      ring_write(15, 8'h02, 8'(INJECT_PARITY));
      wait_cycles(40);
      for (int b = 0; b < BANKS; b++) begin
        model.inject_pending[b] |= INJECT_PARITY;
        poisoned_context[b][w] = context_of(b, 120, random_tag());
        plan(OP_FILL, 14 * (b % PORTS) + w, poisoned_context[b][w], 0);
      end
      send_planned($sformatf("way %0d of set 120 with bad parity", w));
    end
    for (int b = 0; b < BANKS; b++) begin
      plan(OP_FILL, 14 * (b % PORTS) + 5, poisoned_context[b][0], 0);
      neighbour[b] = context_of(b, 121, random_tag());
      for (int i = 0; i < 8; i++) begin
        bit [21:0] tag;
        tag = i % 2 ? ~(22'd1 << (3 * i)) : 22'd1 << (3 * i + 1);
        chain[b][i] = context_of(b, 120, tag);
      end
    end
    send_planned("lookups that poison ways 1 to 3");
    for (int b = 0; b < BANKS; b++) begin
      for (int w = 1; w < WAYS; w++) begin
        if (!model.poisoned[b][120][w]) begin
          fail($sformatf("bank %0d set 120 way %0d is not poisoned", b, w));
        end
      end
    end

    // Each port drives one bank at a time, with fills of a neighbouring set as spacers
    for (int half = 0; half < 2; half++) begin
      for (int p = 0; p < PORTS; p++) begin
        int b;
        b = p + PORTS * half;
        for (int i = 0; i < 8; i++) begin
          for (int s = 0; s < spacers[i]; s++) begin
            plan(OP_FILL, 14 * p + 6 + s, neighbour[b], 0);
          end
          plan(OP_FILL, 14 * p + 10 + i % 4, chain[b][i], 0);
        end
      end
      send_planned("chains of evictions of way 0");
    end
    sync_every_port(1);
  endtask

  // Replacement order after a core reset, with a different history in each set of a group
  task automatic test_replacement();
    bit [31:0] contexts [BANKS][SETS][9];
    start_hub();
    leave_broadcast(0);

    // Leave pseudo-LRU state behind in every bank, then reset the core alone
    $display("cycle %0d: pseudo-LRU state before a core reset", cycle);
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s += 3) begin
        for (int n = 0; n < 1 + s % 3; n++) begin
          plan(OP_FILL, 14 * (b % PORTS) + n, context_of(b, s, random_tag()), 0);
        end
      end
    end
    send_planned("fills before the core reset");
    assert_core_reset(6);
    wait_restarted(2000);
    wait_quiet(20, 4000);
    leave_broadcast(0);

    // Contexts with random tags, distinct within each set
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int n = 0; n < 9; n++) begin
          bit fresh;
          do begin
            contexts[b][s][n] = context_of(b, s, random_tag());
            fresh = 1;
            for (int m = 0; m < n; m++) begin
              if (contexts[b][s][m] == contexts[b][s][n]) begin
                fresh = 0;
              end
            end
          end while (!fresh);
        end
      end
    end

    // Each bank takes its fills from one port, so that its order is known
    $display("cycle %0d: four ways of every set", cycle);
    for (int n = 0; n < WAYS; n++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          plan(OP_FILL, 14 * (b % PORTS) + (s + n) % 14, contexts[b][s][n], 0);
        end
      end
    end
    send_planned("fills of four ways");

    // Hits that differ between the four sets of a group
    for (int s = 0; s < SETS; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        int agent;
        agent = 14 * (b % PORTS) + (s + 5) % 14;
        case (s % 4)
          0: plan(OP_FILL, agent, contexts[b][s][0], 1);
          1: begin
            plan(OP_FILL, agent, contexts[b][s][1], 1);
            plan(OP_FILL, agent, contexts[b][s][3], 1);
          end
          2: plan(OP_FILL, agent, contexts[b][s][2], 1);
          default: ;
        endcase
      end
    end
    send_planned("hits");

    // Five rounds of evictions across all sets, each victim checked against the model
    $display("cycle %0d: evictions, way by way", cycle);
    for (int n = WAYS; n < 9; n++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int b = 0; b < BANKS; b++) begin
          plan(OP_FILL, 14 * (b % PORTS) + (s + n) % 14, contexts[b][s][n], 0);
        end
      end
      send_planned($sformatf("eviction round %0d", n - WAYS));
      for (int p = 0; p < PORTS; p++) begin
        void'(pool.send_sync(14 * p + n));
      end
    end
    sync_every_port(2);
  endtask

  // Flushes under a stream of fills, and an error left in the set that a flush names
  task automatic test_flush();
    bit [31:0] witness [BANKS][SETS];
    bit [7:0] before_ring_reset;
    start_hub();
    leave_broadcast(0);

    // A single error at the power-on position of INJECT_BIT
    $display("cycle %0d: single errors at the default position", cycle);
    injected_fills(2, "after power-on");

    // One context in every set, and a tag with bad parity in set 0 that nothing looks up
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < SETS; s++) begin
        witness[b][s] = context_of(b, s, random_tag());
        if (s > 0) begin
          plan(OP_FILL, 14 * (b % PORTS) + s % 14, witness[b][s], 0);
        end
      end
    end
    send_planned("a context in every set");
    ring_write(15, 8'h02, 8'(INJECT_PARITY));
    wait_cycles(40);
    for (int b = 0; b < BANKS; b++) begin
      model.inject_pending[b] |= INJECT_PARITY;
      plan(OP_FILL, 14 * (b % PORTS), witness[b][0], 0);
    end
    send_planned("a context with bad parity in set 0");

    // Ports 0 and 1 stream fills into one bank, ports 2 and 3 into another
    for (int round = 0; round < 4; round++) begin
      int banks [2];
      banks = '{round, round + 4};
      $display("cycle %0d: flush under fills to banks %0d and %0d", cycle, banks[0], banks[1]);
      if (round > 0) begin
        for (int i = 0; i < 2; i++) begin
          for (int s = 0; s < SETS; s++) begin
            plan(OP_FILL, 14 * (banks[i] % PORTS) + s % 14, witness[banks[i]][s], 0);
          end
        end
        send_planned("contexts refilled");
      end
      for (int p = 0; p < PORTS; p++) begin
        stream_bank[p] = banks[p / 2];
        stream_count[p] = 0;
      end
      for (int i = 0; i < 2; i++) begin
        stream_contexts[banks[i]][0] = context_of(banks[i], 100, random_tag());
        stream_contexts[banks[i]][1] = context_of(banks[i], 100, random_tag());
      end
      traffic_kind = TRAFFIC_STREAM;
      wait_cycles(30);
      model.mode_uncertain = 1;
      ring_write(0, 8'h01, 8'h02);
      wait_cycles(60);
      traffic_kind = TRAFFIC_NONE;
      wait_quiet(20, 4000);
      model.flush();
      model.mode_uncertain = 0;
      ring_expect(0, 8'h04, 8'h01, 8'h03, "STATUS after a flush under fills");
      leave_broadcast(0);

      // The flush leaves no context of the two banks behind
      for (int i = 0; i < 2; i++) begin
        for (int s = 0; s < SETS; s++) begin
          plan(OP_INV_PAGE, 14 * ((banks[i] + s) % PORTS) + 13, witness[banks[i]][s], random_page());
        end
      end
      send_planned("lookups after the flush");
    end

    // A flush reads no register file, so the data of the last lookup stay at the
    // memories' outputs: a way with bad parity in set 1, poisoned, beside a valid
    // clean way 0 in set 0, the set that the flush names
    $display("cycle %0d: flush after a lookup of a poisoned way", cycle);
    for (int b = 0; b < BANKS; b++) begin
      plan(OP_FILL, 14 * (b % PORTS) + 3, context_of(b, 0, random_tag()), 0);
    end
    send_planned("a clean context in set 0");
    ring_write(15, 8'h02, 8'(INJECT_PARITY));
    wait_cycles(40);
    for (int b = 0; b < BANKS; b++) begin
      model.inject_pending[b] |= INJECT_PARITY;
      plan(OP_FILL, 14 * (b % PORTS) + 4, context_of(b, 1, random_tag()), 0);
    end
    send_planned("a context with bad parity in set 1");
    for (int b = 0; b < BANKS; b++) begin
      plan(OP_INV_PAGE, 14 * (b % PORTS) + 5, context_of(b, 1, random_tag()), 0);
    end
    send_planned("a lookup that poisons set 1");

    // Clear the streamed contexts, which the model does not hold
    flush_table();
    leave_broadcast(0);

    // Count only set 1's parity error and the single errors of the first check
    wait_cycles(60);
    for (int b = 0; b < BANKS; b++) begin
      burst_read(1 + b, 8'h03, 8'(model.corrected_seen[b]));
      burst_read(1 + b, 8'h05, 8'(model.parity_seen[b]));
    end
    burst_run("CORRECTED and PARITY after the flushes");

    // A ring reset between two core resets leaves the generation to advance
    $display("cycle %0d: generation over a ring reset", cycle);
    assert_core_reset(6);
    wait_restarted(2000);
    wait_quiet(20, 4000);
    before_ring_reset = model.generation;
    ring_reset_at_rest();
    assert_core_reset(6);
    wait_restarted(2000);
    wait_quiet(20, 4000);
    if (!model.generation_seen || model.generation != before_ring_reset + 8'd1) begin
      fail($sformatf("restart generation %0d after a ring reset and one core reset, expected %0d", model.generation,
                     before_ring_reset + 8'd1));
    end
    injected_fills(3, "after a core reset");
  endtask

  // Arm a single error in every bank and take it with a fill, comparing the stored words
  task automatic injected_fills(input int set, input string what);
    bit [31:0] context_id [BANKS];
    record_writes(1);
    ring_write(15, 8'h02, 8'(INJECT_SINGLE));
    wait_cycles(40);
    for (int b = 0; b < BANKS; b++) begin
      model.inject_pending[b] |= INJECT_SINGLE;
      context_id[b] = context_of(b, set, random_tag());
      plan(OP_FILL, 14 * (b % PORTS) + 1, context_id[b], 0);
    end
    send_planned({"fills that take a single error ", what});
    check_writes({"single error ", what});
    for (int b = 0; b < BANKS; b++) begin
      plan(OP_INV_PAGE, 14 * (b % PORTS) + 2, context_id[b], 0);
    end
    send_planned({"lookups of the single errors ", what});
    check_writes({"correction ", what});
    record_writes(0);
  endtask

  // Limits of each port: sync acknowledgments, order queue, eviction buffer, fill slots
  task automatic test_ports();
    sync_req held_syncs [$];
    bit [31:0] emptied [10][WAYS];
    start_hub();
    leave_broadcast(0);

    // Each agent in turn acknowledges last, long after the other targets
    $display("cycle %0d: a sync that waits for each agent", cycle);
    for (int i = 0; i < 14; i++) begin
      sync_req syncs [PORTS];
      bit [31:0] context_id [PORTS];
      for (int p = 0; p < PORTS; p++) begin
        context_id[p] = context_of(2 * p + i % 2, 20 + i, random_tag());
        void'(pool.report_fill(14 * p + i, context_id[p][31:16], context_id[p][15:0], 0));
        void'(pool.report_fill(14 * p + (i + 3) % 14, context_id[p][31:16], context_id[p][15:0], 0));
      end
      wait_quiet(5, 2000);
      for (int p = 0; p < PORTS; p++) begin
        pool.ack_delay_min[14 * p + i] = 150;
        pool.ack_delay_max[14 * p + i] = 150;
        void'(pool.send_invalidation(14 * p + (i + 7) % 14, OP_INV_PAGE, context_id[p][31:16], context_id[p][15:0], 0));
        syncs[p] = pool.send_sync(14 * p + (i + 7) % 14);
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_sync(syncs[p], 2000);
        pool.ack_delay_min[14 * p + i] = 1;
        pool.ack_delay_max[14 * p + i] = 4;
      end
    end
    wait_quiet(20, 4000);

    // Four ports in contention for one bank take turns
    for (int b = 0; b < BANKS; b++) begin
      int acknowledged [PORTS];
      stream_contexts[b][0] = context_of(b, 60, random_tag());
      stream_contexts[b][1] = context_of(b, 61, random_tag());
      for (int p = 0; p < PORTS; p++) begin
        stream_bank[p] = b;
        stream_count[p] = 0;
        acknowledged[p] = 0;
      end
      traffic_kind = TRAFFIC_STREAM;
      wait_cycles(100);
      for (int c = 0; c < 200; c++) begin
        @(step_done);
        for (int p = 0; p < PORTS; p++) begin
          if (cpl_valid[p] === 1'b1) begin
            acknowledged[p]++;
          end
        end
      end
      traffic_kind = TRAFFIC_NONE;
      wait_quiet(5, 4000);
      for (int p = 0; p < PORTS; p++) begin
        if (acknowledged[p] < 48 || acknowledged[p] > 52) begin
          fail($sformatf("bank %0d served port %0d %0d times in 200 cycles of contention from four ports, not 50", b, p,
                         acknowledged[p]));
        end
      end
      $display("cycle %0d: bank %0d served the ports %0d, %0d, %0d and %0d times in 200 cycles", cycle, b,
               acknowledged[0], acknowledged[1], acknowledged[2], acknowledged[3]);
    end

    // Order queue of each port filled behind its held egress
    for (int p = 0; p < PORTS; p++) begin
      int first_bank;
      int second_bank;
      $display("cycle %0d: order queue of port %0d full", cycle, p);
      first_bank = (2 * p + 1) % BANKS;
      second_bank = (2 * p + 3) % BANKS;
      mesh.inv_hold[p] = 1;
      mesh.cpl_hold[p] = 1;
      for (int i = 0; i < 15; i++) begin
        void'(pool.send_invalidation(14 * p + i % 14, OP_INV_ALL, 0, 0, 0));
        void'(fill_at(14 * p + i % 14, first_bank, 80 + i, 0, 0));
      end
      wait_cycles(200);
      for (int i = 0; i < 12; i++) begin
        if (i < 8) begin
          void'(invalidate_at(14 * p + i, OP_INV_PAGE, first_bank, 80 + i, 0, 0));
        end
        if (i < 9) begin
          void'(fill_at(14 * p + 8 + i % 5, second_bank, 90 + i, 0, 0));
        end
        held_syncs.push_back(pool.send_sync(14 * p + i));
      end
      wait_cycles(300);
      ring_expect(0, 8'h05, 8'd8, 8'hff, $sformatf("INFLIGHT with eight invalidations held on port %0d", p));
      mesh.inv_hold[p] = 0;
      mesh.cpl_hold[p] = 0;
      wait_quiet(50, 6000);
      foreach (held_syncs[i]) begin
        if (!held_syncs[i].done) begin
          fail($sformatf("a sync held behind port %0d never completed", p));
        end
      end
      held_syncs.delete();
    end
    settle_shadow();

    // Evictions wait behind a held invalidation channel
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] context_id;
      $display("cycle %0d: evictions held on port %0d", cycle, p);
      for (int s = 0; s < 4; s++) begin
        for (int n = 0; n < WAYS; n++) begin
          plan(OP_FILL, 14 * p + n, context_of(p + 4, 110 + s, random_tag()), 0);
        end
      end
      send_planned("full sets");

      // Spend the mesh stop's fifteen invalidation credits first
      mesh.inv_hold[p] = 1;
      for (int i = 0; i < 15; i++) begin
        void'(pool.send_invalidation(14 * p + i % 14, OP_INV_ALL, 0, 0, 0));
      end
      wait_cycles(100);
      for (int i = 0; i < 14; i++) begin
        plan(OP_FILL, 14 * p + i, context_of(p + 4, 110 + i % 4, random_tag()), 0);
      end
      traffic_kind = TRAFFIC_PLANNED;
      wait_cycles(300);
      mesh.inv_hold[p] = 0;
      send_planned("evicting fills");
      sync_every_port(3);
    end

    // Fill slots taken by evictions of entries with no agents, acknowledgments held
    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] context_id;
      $display("cycle %0d: empty evictions in every fill slot of port %0d", cycle, p);
      // Empty the entries only once every walk has ended, since an agent whose walk
      // is cancelled reports the fill again
      for (int s = 0; s < 10; s++) begin
        for (int n = 0; n < WAYS; n++) begin
          emptied[s][n] = context_of(p + 4, 114 + s, random_tag());
          plan(OP_FILL, 14 * p + n, emptied[s][n], 0);
        end
      end
      send_planned("entries to be emptied");
      for (int s = 0; s < 10; s++) begin
        for (int n = 0; n < WAYS; n++) begin
          plan(OP_INV_ASID, 14 * p + 4 + n, emptied[s][n], 0);
        end
      end
      send_planned("entries emptied by ASID");
      sync_every_port(4);

      // Spend the fifteen completion credits on fills that hit, then take every slot
      mesh.cpl_hold[p] = 1;
      context_id = context_of(p + 4, 124, random_tag());
      for (int i = 0; i < 15; i++) begin
        plan(OP_FILL, 14 * p + i % 14, context_id, 0);
      end
      traffic_kind = TRAFFIC_PLANNED;
      wait_cycles(100);
      for (int s = 0; s < 10; s++) begin
        plan(OP_FILL, 14 * p + s, context_of(p + 4, 114 + s, random_tag()), 0);
      end
      traffic_kind = TRAFFIC_PLANNED;
      wait_cycles(300);
      mesh.cpl_hold[p] = 0;
      send_planned("fills that evict empty entries");
    end
  endtask

  // A tag parity error in every way of every set, each counted once
  task automatic test_poison();
    bit [31:0] context_id;
    start_hub();
    leave_broadcast(0);

    // Round w installs a context with bad parity in way w of every set. Its fill
    // poisons way w - 1, which every later lookup of the set must leave alone.
    for (int way = 0; way < WAYS; way++) begin
      $display("cycle %0d: tag parity in way %0d of every set", cycle, way);
      for (int set = 0; set < SETS; set++) begin
        ring_write(15, 8'h02, 8'(INJECT_PARITY));
        wait_cycles(24);
        for (int b = 0; b < BANKS; b++) begin
          model.inject_pending[b] |= INJECT_PARITY;
          context_id = context_of(b, set, random_tag());
          void'(pool.report_fill(14 * (b % PORTS) + way + 4 * (b / PORTS), context_id[31:16], context_id[15:0], 0));
        end

        // Fills send no message, so a sync now and then lets the model retire them
        if (set % 16 == 15) begin
          for (int p = 0; p < PORTS; p++) begin
            void'(pool.send_sync(14 * p + 13));
          end
        end
      end
      wait_quiet(2, 2000);
      for (int b = 0; b < BANKS; b++) begin
        for (int set = 0; set < SETS; set++) begin
          if (!model.tag_error[b][set][way] || !model.valid[b][set][way]) begin
            fail($sformatf("bank %0d set %0d: the error of round %0d is not in way %0d", b, set, way, way));
          end
        end
      end
      poison_counts(way == 0 ? 0 : SETS, $sformatf("fills into way %0d", way));
    end

    // Two lookups of every set: the first poisons way 3, the second counts nothing
    for (int round = 0; round < 2; round++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int b = 0; b < BANKS; b++) begin
          plan(OP_INV_PAGE, 14 * ((b + set) % PORTS) + 12, context_of(b, set, random_tag()), 0);
        end
      end
      send_planned("lookups of the poisoned sets");
      poison_counts(round == 0 ? SETS : 0, $sformatf("lookup round %0d", round));
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int set = 0; set < SETS; set++) begin
        for (int way = 0; way < WAYS; way++) begin
          if (!model.poisoned[b][set][way]) begin
            fail($sformatf("bank %0d set %0d way %0d is not poisoned in the model", b, set, way));
          end
        end
      end
    end
    flush_table();
  endtask

  // PARITY of every bank against the model's count since the last check, then cleared
  task automatic poison_counts(input int expected, input string what);
    wait_cycles(60);
    for (int b = 0; b < BANKS; b++) begin
      if (model.parity_seen[b] != expected) begin
        fail($sformatf("%s: the model counts %0d parity errors in bank %0d, expected %0d", what, model.parity_seen[b], b,
                       expected));
      end
      burst_read(1 + b, 8'h05, 8'(model.parity_seen[b]));
      model.parity_seen[b] = 0;
    end
    burst_run({what, ": PARITY"});
    burst_write(15, 8'h05, 8'h00);
    burst_run({what, ": PARITY cleared"});
  endtask

  // Ring copies of core state and STATUS timing
  //
  // A stream is a list of frames sent back to back. The bench takes the time at which
  // each frame's first byte leaves and derives from it the ring edge at which a node
  // takes byte 2, which is the instant that a read samples its copy (register map,
  // section Ring copies of core state). Changes of core state are timed from the
  // core edge at which their request passes the ingress port register.

  localparam real RING_NS = 8.0;
  localparam int  HOLDER = 50;
  localparam int  EVICTER = 5;

  // Copy edges that the phase analysis allows for one refresh: the first core edge at
  // or after its instant, or that many edges later
  localparam int  REFRESH_SPREAD = 1;

  localparam int  CHANGE_FILL = 0;
  localparam int  CHANGE_LOOKUP = 1;
  localparam int  CHANGE_SYNC = 2;
  localparam int  CHANGE_RELEASE = 3;

  typedef struct {
    bit       write;
    int       node;
    bit [7:0] address;
    bit [7:0] data;
    int       gap;
  } stream_frame_t;

  typedef struct {
    real      at;
    int       node;
    bit [7:0] address;
    bit [7:0] value;
  } stream_read_t;

  typedef struct {
    real early;
    real late;
    int  value;
  } copy_change_t;

  typedef struct {
    int       node;
    bit [7:0] address;
    bit [7:0] mask;
    int       kind;
    int       bank;
    int       set;
    int       count;
    int       first_value;
    int       step_value;
    int       first_frame;
    int       frames;
    real      from;
    real      to;
  } copy_segment_t;

  typedef struct {
    int  bit_index;
    real set_early;
    real set_late;
    real clear_early;
    real clear_late;
  } status_window_t;

  stream_frame_t  stream_plan[$];
  int             stream_offset[$];
  stream_read_t   stream_reads[$];
  real            stream_first;
  real            core_period;
  real            core_edge_base;
  real            age_new_min [2];
  real            age_old_max [2];
  int             age_changes [2];
  int             phase_index;
  stream_read_t   status_reads[$];
  status_window_t status_windows[$];
  copy_segment_t  segments[$];

  function automatic void plan_frame(bit write, int node, bit [7:0] address, bit [7:0] data, int gap);
    stream_frame_t frame;
    frame.write = write;
    frame.node = node;
    frame.address = address;
    frame.data = data;
    frame.gap = gap;
    if (stream_plan.size() == 0) begin
      stream_offset.push_back(0);
    end else begin
      stream_offset.push_back(stream_offset[$] + 4 + gap);
    end
    stream_plan.push_back(frame);
  endfunction

  // Ring edge at which a node takes byte 2 of a planned frame
  function automatic real byte2_time(int f, int node);
    return stream_first + RING_NS * (real'(stream_offset[f]) + 2.5 + real'(node));
  endfunction

  task automatic stream_send();
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
    end
    ring_frames.delete();
    ring_start_times.delete();
    stream_reads.delete();
    ring_start_record = 1;
    foreach (stream_plan[f]) begin
      repeat (stream_plan[f].gap) ring_tx.push_back(10'b0);
      ring_tx.push_back({2'b11, stream_plan[f].write, 3'b000, 4'(stream_plan[f].node)});
      ring_tx.push_back({2'b01, stream_plan[f].address});
      ring_tx.push_back({2'b01, stream_plan[f].data});
      ring_tx.push_back(10'b0);
    end
    while (ring_start_times.size() == 0) begin
      @(posedge ring_clk);
    end
    stream_first = ring_start_times[0];
  endtask

  // Collect the stream's reads with their sampling times
  task automatic stream_collect(input string what);
    int count;
    int waited;
    ring_frame_t frame;
    count = stream_plan.size();
    while (ring_tx.size() > 0) begin
      @(negedge ring_clk);
    end
    waited = 0;
    while (ring_frames.size() < count && waited < 24) begin
      @(negedge ring_clk);
      waited++;
    end
    #1;
    ring_start_record = 0;
    if (ring_frames.size() != count || ring_start_times.size() != count) begin
      fail($sformatf("%s: %0d frames planned, %0d sent and %0d came back", what, count, ring_start_times.size(),
                     ring_frames.size()));
    end
    foreach (ring_start_times[f]) begin
      if (f < count && (ring_start_times[f] > stream_first + RING_NS * stream_offset[f] + 0.001 ||
                        ring_start_times[f] < stream_first + RING_NS * stream_offset[f] - 0.001)) begin
        fail($sformatf("%s: frame %0d left at %0.3f ns, not back to back", what, f, ring_start_times[f]));
      end
    end
    for (int f = 0; f < count && ring_frames.size() > 0; f++) begin
      stream_read_t read;
      bit [7:0] byte0;
      frame = ring_frames.pop_front();
      byte0 = {stream_plan[f].write, 3'b000, 4'(stream_plan[f].node)};
      if (frame.length != 3 || frame.bytes[31:24] != (byte0 | 8'h40) || frame.bytes[23:16] != stream_plan[f].address) begin
        fail($sformatf("%s: frame %0d %02h %02h came back as %0d bytes %08h", what, f, byte0, stream_plan[f].address,
                       frame.length, frame.bytes));
      end else if (stream_plan[f].write) begin
        if (frame.bytes[15:8] != stream_plan[f].data) begin
          fail($sformatf("%s: write of node %0d address %02h changed its data byte to %02h", what, stream_plan[f].node,
                         stream_plan[f].address, frame.bytes[15:8]));
        end
      end else begin
        read.at = byte2_time(f, stream_plan[f].node);
        read.node = stream_plan[f].node;
        read.address = stream_plan[f].address;
        read.value = frame.bytes[15:8];
        stream_reads.push_back(read);
      end
    end
    stream_plan.delete();
    stream_offset.delete();
  endtask

  // Core clock edges as the bench drives them
  task automatic measure_core_clock();
    real first;
    @(step_done);
    first = $realtime;
    @(step_done);
    core_period = $realtime - first;
    core_edge_base = $realtime + core_period / 2.0;
  endtask

  function automatic real edge_at_or_after(real t);
    return core_edge_base + core_period * $ceil((t - core_edge_base) / core_period - 1.0e-6);
  endfunction

  // Ingress edge of a sent message
  task automatic ingress_edge(input ingress_msg m, output real instant);
    @(step_done);
    while (m.sent_cycle == 0) begin
      @(step_done);
    end
    instant = $realtime - core_period * real'(cycle - m.sent_cycle) + core_period / 2.0;
  endtask

  // Wait until a message queued now reaches its edge `stage` at a time
  task automatic wait_for_edge(input real target, input int stage);
    @(step_done);
    while ($realtime + core_period * (1.5 + stage) < target - 1.0e-6) begin
      @(step_done);
    end
  endtask

  task automatic align_ring(input int residue);
    @(posedge ring_clk);
    while (ring_cycle % 3 != residue) begin
      @(posedge ring_clk);
    end
  endtask

  function automatic ingress_msg held_ack(int agent);
    int p;
    p = agent / 14;
    foreach (mesh.ack_queue[p].items[i]) begin
      if (mesh.ack_queue[p].items[i].agent == agent && mesh.ack_queue[p].items[i].held) begin
        return mesh.ack_queue[p].items[i];
      end
    end
    return null;
  endfunction

  function automatic int held_count(int agent);
    int count;
    int p;
    count = 0;
    p = agent / 14;
    foreach (mesh.ack_queue[p].items[i]) begin
      if (mesh.ack_queue[p].items[i].agent == agent && mesh.ack_queue[p].items[i].held) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic wait_held(input int agent, input int count, input string what);
    int waited;
    waited = 0;
    while (held_count(agent) < count && waited < 600) begin
      @(step_done);
      waited++;
    end
    if (held_count(agent) < count) begin
      fail($sformatf("%s: agent %0d holds %0d acknowledgments, expected %0d", what, agent, held_count(agent), count));
    end
  endtask

  // Check each read of one register against its changes. A change shows in no read
  // taken less than the smallest age after it and in every read taken at least the
  // largest age after it. The ages at which a change was or was not yet seen are
  // gathered for the figures.
  function automatic void check_ages(string what, int node, bit [7:0] address, bit [7:0] mask,
                                     copy_change_t changes[$], real from, real to);
    real smallest;
    real largest;
    int kind;
    kind = node == 0 ? 1 : 0;
    smallest = RING_NS * (node == 0 ? 4.0 : 3.0);
    largest = RING_NS * (node == 0 ? 8.0 : 7.0);
    foreach (stream_reads[r]) begin
      int matched[$];
      string expected;
      real since;
      if (stream_reads[r].node != node || stream_reads[r].address != address || stream_reads[r].at < from ||
          stream_reads[r].at > to) begin
        continue;
      end
      expected = "";
      since = -1.0;
      for (int i = 0; i < changes.size(); i++) begin
        if (i > 0 && stream_reads[r].at >= changes[i].early) begin
          since = (stream_reads[r].at - changes[i].early) / RING_NS;
        end
        if ((i == 0 || stream_reads[r].at - changes[i].early >= smallest) &&
            (i == changes.size() - 1 || stream_reads[r].at - changes[i + 1].late < largest)) begin
          expected = {expected, $sformatf(" %02h", changes[i].value)};
          if ((stream_reads[r].value & mask) == changes[i].value) begin
            matched.push_back(i);
          end
        end
      end
      if (matched.size() == 0) begin
        fail($sformatf("%s: node %0d register %02h reads %02h (mask %02h) %s, expected%s", what, node, address,
                       stream_reads[r].value, mask,
                       since < 0.0 ? "before the first change" : $sformatf("%0.2f ring cycles after the last change", since),
                       expected));
        continue;
      end
      if (matched.size() == 1) begin
        for (int j = 1; j < changes.size(); j++) begin
          real age;
          age = (stream_reads[r].at - changes[j].early) / RING_NS;
          if (changes[j].value == changes[j - 1].value || changes[j].early != changes[j].late || age < 0.0) begin
            continue;
          end
          if (matched[0] >= j) begin
            if (age < age_new_min[kind]) begin
              age_new_min[kind] = age;
            end
          end else if (age > age_old_max[kind]) begin
            age_old_max[kind] = age;
          end
        end
      end
    end
    age_changes[kind] += changes.size() - 1;
  endfunction

  // Plan reads of one register around `count` changes, five ring cycles apart
  function automatic void plan_segment(int node, bit [7:0] address, bit [7:0] mask, int kind, int bank, int set,
                                       int count, int first_value, int step_value);
    copy_segment_t segment;
    segment.node = node;
    segment.address = address;
    segment.mask = mask;
    segment.kind = kind;
    segment.bank = bank;
    segment.set = set;
    segment.count = count;
    segment.first_value = first_value;
    segment.step_value = step_value;
    segment.first_frame = stream_plan.size();
    segment.frames = (13 + 5 * count) / 4 + 1;
    for (int i = 0; i < segment.frames; i++) begin
      plan_frame(0, node, address, 8'h00, 0);
    end
    segments.push_back(segment);
  endfunction

  // Run the planned segments as one stream
  task automatic copy_segments(input string what);
    ingress_msg sent[$];
    int stages[$];
    int owners[$];
    real instant;
    align_ring(phase_index % 3);
    stream_send();
    foreach (segments[s]) begin
      segments[s].from = byte2_time(segments[s].first_frame, segments[s].node);
      segments[s].to = byte2_time(segments[s].first_frame + segments[s].frames - 1, segments[s].node);
    end
    foreach (segments[s]) begin
      for (int j = 0; j < segments[s].count; j++) begin
        real phase;
        real target;
        int stage;
        ingress_msg m;
        phase = 4.0 * RING_NS * (real'(phase_index) * 0.6180339887 - $floor(real'(phase_index) * 0.6180339887));
        phase_index++;
        stage = segments[s].kind == CHANGE_SYNC ? 3 : (segments[s].kind == CHANGE_RELEASE ? 4 : 8);
        target = segments[s].from + RING_NS * (2.0 + 5.0 * j) + phase;
        wait_for_edge(target, stage);
        m = null;
        case (segments[s].kind)
          CHANGE_FILL: begin
            void'(fill_at(filler_agent(segments[s].bank), segments[s].bank, segments[s].set + j, 0, 0));
            m = pool.last_message;
          end
          CHANGE_LOOKUP: begin
            void'(invalidate_at(14 * (segments[s].bank % PORTS) + 12, OP_INV_PAGE, segments[s].bank,
                                segments[s].set + j, 0, 0));
            m = pool.last_message;
          end
          CHANGE_SYNC: begin
            void'(pool.send_sync(16 + j));
            m = pool.last_message;
          end
          default: begin
            m = held_ack(HOLDER);
            if (m == null) begin
              fail($sformatf("%s: agent %0d holds no acknowledgment to release", what, HOLDER));
            end else begin
              m.held = 0;
            end
          end
        endcase
        if (m != null) begin
          sent.push_back(m);
          stages.push_back(stage);
          owners.push_back(s);
        end
      end
    end
    stream_collect(what);
    foreach (segments[s]) begin
      copy_change_t changes[$];
      copy_change_t change;
      int steps;
      change.early = -1.0e9;
      change.late = -1.0e9;
      change.value = segments[s].first_value;
      changes.push_back(change);
      steps = 0;
      foreach (sent[i]) begin
        if (owners[i] == s) begin
          ingress_edge(sent[i], instant);
          steps++;
          change.early = instant + core_period * stages[i];
          change.late = change.early;
          change.value = segments[s].first_value + steps * segments[s].step_value;
          changes.push_back(change);
        end
      end
      check_ages($sformatf("%s, node %0d register %02h", what, segments[s].node, segments[s].address),
                 segments[s].node, segments[s].address, segments[s].mask, changes, segments[s].from - 0.01,
                 segments[s].to + 0.01);
    end
    segments.delete();
  endtask

  // After a ring reset a copy reads 0 until its first refresh and then the current
  // value, never the value from before the reset, and the current value from 64 ring
  // cycles after the release on
  function automatic void check_ring_reset(string what, real released, bit [7:0] prior [9], bit [7:0] current [9]);
    bit current_seen [9];
    bit late_read [9];
    real first_current;
    real last_zero;
    first_current = 1.0e9;
    last_zero = 0.0;
    foreach (stream_reads[r]) begin
      int n;
      real since;
      n = stream_reads[r].node;
      since = (stream_reads[r].at - released) / RING_NS;
      if (stream_reads[r].value == current[n]) begin
        if (since < first_current) begin
          first_current = since;
        end
        current_seen[n] = 1;
      end else if (stream_reads[r].value == 0 && !current_seen[n] && since < 64.0) begin
        if (since > last_zero) begin
          last_zero = since;
        end
      end else if (stream_reads[r].value == prior[n]) begin
        fail($sformatf("%s: node %0d reads %02h, its value from before the reset, %0.2f ring cycles after the release",
                       what, n, stream_reads[r].value, since));
      end else begin
        fail($sformatf("%s: node %0d reads %02h %0.2f ring cycles after the release, expected %s%02h", what, n,
                       stream_reads[r].value, since, (current_seen[n] || since >= 64.0) ? "" : "00 or ", current[n]));
      end
      if (since >= 64.0) begin
        late_read[n] = 1;
      end
    end
    for (int n = 0; n < 9; n++) begin
      if (!late_read[n]) begin
        fail($sformatf("%s: no read of node %0d 64 ring cycles after the release", what, n));
      end
    end
    $display("cycle %0d: %s: last read of 0 at %0.2f and first read of the current value at %0.2f ring cycles after the release",
             cycle, what, last_zero, first_current);
  endfunction

  task automatic test_copies();
    int corrected [BANKS];
    longint start_cycle;
    int start_ring;
    start_cycle = cycle;
    start_ring = ring_cycle;
    start_hub();
    measure_core_clock();
    for (int k = 0; k < 2; k++) begin
      age_new_min[k] = 1.0e9;
      age_old_max[k] = -1.0e9;
      age_changes[k] = 0;
    end
    phase_index = 0;

    // Bank INJECT clears at edge 8 of the fill that writes the error
    for (int round = 0; round < 4; round++) begin
      $display("cycle %0d: INJECT of every bank against the fill that takes its error, round %0d", cycle, round);
      ring_write(15, 8'h02, 8'(INJECT_SINGLE));
      wait_cycles(40);
      for (int b = 0; b < BANKS; b++) begin
        model.inject_pending[b] |= INJECT_SINGLE;
        plan_segment(1 + b, 8'h02, 8'h07, CHANGE_FILL, b, 20 + round, 1, INJECT_SINGLE, -INJECT_SINGLE);
      end
      copy_segments($sformatf("INJECT, round %0d", round));
    end

    // Bank CORRECTED counts at edge 8 of each lookup that corrects one of those errors
    $display("cycle %0d: CORRECTED of every bank against four lookups", cycle);
    for (int b = 0; b < BANKS; b++) begin
      plan_segment(1 + b, 8'h03, 8'hff, CHANGE_LOOKUP, b, 20, 4, 0, 1);
      corrected[b] = 4;
    end
    copy_segments("CORRECTED");

    // Top TRACKER rises at edge 3 of each sync and falls four edges after the
    // acknowledgment that completes it
    pool.hold_acks[HOLDER] = 1;
    for (int round = 0; round < 2; round++) begin
      $display("cycle %0d: TRACKER against twelve syncs and their last acknowledgments, round %0d", cycle, round);
      plan_segment(0, 8'h06, 8'hff, CHANGE_SYNC, 0, 0, 12, 0, 1);
      plan_segment(0, 8'h06, 8'hff, CHANGE_RELEASE, 0, 0, 12, 12, -1);
      copy_segments($sformatf("TRACKER, round %0d", round));
      wait_cycles(20);
    end
    pool.hold_acks[HOLDER] = 0;
    wait_quiet(20, 4000);

    // A ring reset alone while every node's core state changes
    for (int round = 0; round < 2; round++) begin
      bit [7:0] prior [9];
      bit [7:0] current [9];
      ingress_msg lookups [BANKS];
      ingress_msg ack;
      real released;
      real instant;
      $display("cycle %0d: ring reset while the core state changes, round %0d", cycle, round);
      ring_write(15, 8'h02, 8'(INJECT_SINGLE));
      wait_cycles(40);
      for (int b = 0; b < BANKS; b++) begin
        model.inject_pending[b] |= INJECT_SINGLE;
        void'(fill_at(filler_agent(b), b, 40 + round, 0, 0));
      end
      wait_quiet(5, 2000);
      pool.hold_acks[HOLDER] = 1;
      void'(pool.send_sync(22));
      void'(pool.send_sync(23));
      wait_held(HOLDER, 2, "syncs held over the ring reset");
      wait_cycles(100);
      prior[0] = 2;
      current[0] = 1;
      for (int b = 0; b < BANKS; b++) begin
        prior[1 + b] = 8'(corrected[b]);
        current[1 + b] = 8'(corrected[b] + 1);
      end

      @(negedge ring_clk);
      #(1.7);
      ring_rst_n = 0;
      ring_reset_cycle = ring_cycle;
      repeat (2) @(negedge ring_clk);
      for (int b = 0; b < BANKS; b++) begin
        void'(invalidate_at(14 * (b % PORTS) + 12, OP_INV_PAGE, b, 40 + round, 0, 0));
        lookups[b] = pool.last_message;
      end
      ack = held_ack(HOLDER);
      ack.held = 0;
      repeat (4 + round) @(negedge ring_clk);
      #(2.3);
      ring_rst_n = 1;
      released = $realtime;
      release_ring_cycle = ring_cycle;
      ring_frames.delete();

      // Read three banks early, then every node three times
      plan_frame(0, 3, 8'h03, 8'h00, 2);
      plan_frame(0, 2, 8'h03, 8'h00, 0);
      plan_frame(0, 1, 8'h03, 8'h00, 0);
      plan_frame(0, 0, 8'h06, 8'h00, 0);
      for (int pass = 0; pass < 3; pass++) begin
        for (int n = 8; n >= 0; n--) begin
          plan_frame(0, n, n == 0 ? 8'h06 : 8'h03, 8'h00, 0);
        end
      end
      stream_send();
      stream_collect($sformatf("ring reset, round %0d", round));
      for (int b = 0; b < BANKS; b++) begin
        ingress_edge(lookups[b], instant);
        if (instant + 8.0 * core_period >= released) begin
          fail($sformatf("ring reset, round %0d: the lookup of bank %0d changed CORRECTED after the release", round, b));
        end
      end
      ingress_edge(ack, instant);
      if (instant + 4.0 * core_period >= released) begin
        fail($sformatf("ring reset, round %0d: TRACKER fell after the release", round));
      end
      check_ring_reset($sformatf("ring reset, round %0d", round), released, prior, current);
      for (int b = 0; b < BANKS; b++) begin
        corrected[b]++;
      end
      ack = held_ack(HOLDER);
      pool.hold_acks[HOLDER] = 0;
      if (ack != null) begin
        ack.held = 0;
      end
      wait_quiet(5, 2000);
    end

    $display("cycle %0d: %0d bank and %0d top changes checked", cycle, age_changes[0], age_changes[1]);
    $display("FIGURE copy_bank_new_min_rc %0.2f", age_new_min[0]);
    $display("FIGURE copy_bank_old_max_rc %0.2f", age_old_max[0]);
    $display("FIGURE copy_top_new_min_rc %0.2f", age_new_min[1]);
    $display("FIGURE copy_top_old_max_rc %0.2f", age_old_max[1]);
    $display("cycle %0d: copies took %0d core cycles and %0d ring cycles", cycle, cycle - start_cycle,
             ring_cycle - start_ring);
  endtask

  // STATUS while an epoch close waits for the agent that evicted, whose acknowledgment
  // of the hub sync is released at a chosen phase against the reads
  task automatic status_close(input int round);
    copy_change_t changes[$];
    copy_change_t change;
    ingress_msg fill_message;
    ingress_msg ack;
    status_window_t window;
    int held_reads;
    int release_read;
    real instant;
    int waited;
    held_reads = round == 0 ? 20 : 6;
    release_read = 3 + held_reads;
    align_ring(round % 3);
    for (int i = 0; i < release_read + 4; i++) begin
      plan_frame(0, 0, 8'h04, 8'h00, 0);
    end
    stream_send();

    // The fill of a fifth context evicts, and its edge 11 sets bit 3
    wait_for_edge(byte2_time(0, 0) + 6.0 * RING_NS, 11);
    void'(fill_at(EVICTER, 2, 30, 4 + round, 0));
    fill_message = pool.last_message;
    waited = 0;
    while (held_ack(EVICTER) == null && waited < 600) begin
      @(step_done);
      waited++;
    end
    wait_for_edge(byte2_time(release_read, 0) - 4.0 * RING_NS - 15.0 * core_period +
                  (real'(round / 3) + 0.5) * core_period, 0);
    ack = held_ack(EVICTER);
    if (ack == null) begin
      fail($sformatf("epoch close %0d: agent %0d holds no acknowledgment of the hub sync", round, EVICTER));
    end else begin
      ack.held = 0;
    end
    stream_collect($sformatf("epoch close %0d", round));

    change.early = -1.0e9;
    change.late = -1.0e9;
    change.value = 8'h01;
    changes.push_back(change);
    ingress_edge(fill_message, instant);
    change.early = instant + 11.0 * core_period;
    change.late = change.early;
    change.value = 8'h09;
    changes.push_back(change);
    window.bit_index = 3;
    window.set_early = change.early;
    window.set_late = change.late;
    if (ack != null) begin
      ingress_edge(ack, instant);
      change.early = instant + 15.0 * core_period;
      change.late = change.early;
      change.value = 8'h01;
      changes.push_back(change);
      window.clear_early = change.early;
      window.clear_late = change.late;
      status_windows.push_back(window);
    end
    check_ages($sformatf("epoch close %0d", round), 0, 8'h04, 8'h0f, changes, -1.0e9, 1.0e18);
    foreach (stream_reads[r]) begin
      status_reads.push_back(stream_reads[r]);
    end
  endtask

  // Flushes at every phase against the ring and the reads. A write of CONTROL reaches
  // the core two ring cycles and two to three core cycles after the top node takes
  // byte 2, and bit 1 is set from two core cycles later for 11 core cycles.
  task automatic status_flushes(input int count);
    copy_change_t changes[$];
    copy_change_t change;
    status_window_t window;
    int writes[$];
    real byte2[$];
    int seen;
    align_ring(0);
    for (int j = 0; j < count; j++) begin
      int next;
      int gap;
      next = stream_plan.size() == 0 ? 0 : stream_offset[$] + 4;
      gap = ((j % 3) - next % 3 + 3) % 3;
      writes.push_back(stream_plan.size());
      plan_frame(1, 0, 8'h01, 8'h02, gap);
      plan_frame(0, 0, 8'h04, 8'h00, (j / 3) % 4);
      plan_frame(0, 0, 8'h04, 8'h00, 0);
      plan_frame(0, 0, 8'h04, 8'h00, 0);
    end
    stream_send();
    foreach (writes[j]) begin
      byte2.push_back(byte2_time(writes[j], 0));
    end
    stream_collect("flushes");
    model.flush();

    change.early = -1.0e9;
    change.late = -1.0e9;
    change.value = 8'h01;
    changes.push_back(change);
    foreach (byte2[j]) begin
      real reach_early;
      real reach_late;
      reach_early = edge_at_or_after(byte2[j] + 2.0 * RING_NS + 2.0 * core_period);
      reach_late = edge_at_or_after(byte2[j] + 2.0 * RING_NS + 3.0 * core_period);
      if (reach_late > byte2[j] + 2.0 * RING_NS + 3.0 * core_period + 1.0e-6) begin
        reach_late -= core_period;
      end
      window.bit_index = 1;
      window.set_early = reach_early + 2.0 * core_period;
      window.set_late = reach_late + 2.0 * core_period;
      window.clear_early = window.set_early + 11.0 * core_period;
      window.clear_late = window.set_late + 11.0 * core_period;
      status_windows.push_back(window);
      change.early = window.set_early;
      change.late = window.set_late;
      change.value = 8'h03;
      changes.push_back(change);
      change.early = window.clear_early;
      change.late = window.clear_late;
      change.value = 8'h01;
      changes.push_back(change);
    end
    check_ages("flushes", 0, 8'h04, 8'h0f, changes, -1.0e9, 1.0e18);
    seen = 0;
    foreach (byte2[j]) begin
      bit shown;
      shown = 0;
      foreach (stream_reads[r]) begin
        if (stream_reads[r].value[1] && stream_reads[r].at > byte2[j] && (j + 1 == byte2.size() ||
            stream_reads[r].at < byte2[j + 1])) begin
          shown = 1;
        end
      end
      seen += shown;
    end
    $display("cycle %0d: %0d of %0d flushes seen in STATUS bit 1", cycle, seen, count);
    $display("FIGURE status_flushes_seen %0d", seen);
    if (seen == 0) begin
      fail($sformatf("none of %0d flushes at every ring phase was seen in STATUS bit 1", count));
    end
    foreach (stream_reads[r]) begin
      status_reads.push_back(stream_reads[r]);
    end
  endtask

  // What a read of STATUS must show of one bit if the copies are taken at the core
  // edges that follow base + g + 3k ring cycles: 1 or 0, or -1 where the read may
  // return either of two copies or the copy's edge is not certain against the windows
  function automatic int predicted_bit(real g, real at, int bit_index, int windows[$]);
    real smallest;
    real largest;
    int found;
    real low;
    real high;
    int first;
    int last;
    smallest = 4.0 * RING_NS;
    largest = 8.0 * RING_NS;
    first = int'($floor((at - largest - core_edge_base - g) / (3.0 * RING_NS))) - 1;
    last = int'($ceil((at - smallest - core_edge_base - g) / (3.0 * RING_NS))) + 1;
    found = 0;
    low = 0.0;
    high = 0.0;
    for (int k = first; k <= last; k++) begin
      real early;
      real late;
      early = edge_at_or_after(core_edge_base + g + 3.0 * RING_NS * k);
      late = early + core_period * REFRESH_SPREAD;
      if (early >= at - largest - 1.0e-6 && late <= at - smallest + 1.0e-6) begin
        if (found > 0) begin
          return -1;
        end
        found = 1;
        low = early;
        high = late;
      end else if (late >= at - largest - 1.0e-6 && early <= at - smallest + 1.0e-6) begin
        return -1;
      end
    end
    if (found == 0) begin
      return -1;
    end
    foreach (windows[i]) begin
      status_window_t w;
      w = status_windows[windows[i]];
      if (w.bit_index != bit_index) begin
        continue;
      end
      if (low >= w.set_late - 1.0e-6 && high < w.clear_early - 1.0e-6) begin
        return 1;
      end
      if (high >= w.set_early - 1.0e-6 && low < w.clear_late - 1.0e-6) begin
        return -1;
      end
    end
    return 0;
  endfunction

  // The refresh repeats every third ring cycle, so one phase g in three ring cycles
  // places every copy of the test. For each phase class the certain reads are
  // predicted; the flushes must give every class a read that must show bit 1, and
  // some class must agree with every read of bits 1 and 3.
  task automatic status_phases();
    real breaks[$];
    real classes[$];
    int piece_first[$];
    int piece_count[$];
    real piece_start[$];
    int piece_value[$];
    int pointer[$];
    int covered_least;
    real covered_phase;
    int agreeing;
    int best_disagree;
    real best_phase;
    real span;
    span = 3.0 * RING_NS;

    // Each read's predictions are constant between the phases at which one of its
    // copies moves to the next core edge
    foreach (status_reads[r]) begin
      int windows[$];
      real read_breaks[$];
      int first;
      int last;
      foreach (status_windows[w]) begin
        if (status_windows[w].clear_late > status_reads[r].at - 9.0 * RING_NS &&
            status_windows[w].set_early < status_reads[r].at - 3.0 * RING_NS) begin
          windows.push_back(w);
        end
      end
      first = int'($floor((status_reads[r].at - 8.0 * RING_NS - core_edge_base - span) / span)) - 1;
      last = int'($ceil((status_reads[r].at - 4.0 * RING_NS - core_edge_base) / span)) + 1;
      for (int k = first; k <= last; k++) begin
        real instant;
        instant = edge_at_or_after(core_edge_base + span * k);
        while (instant < core_edge_base + span * (k + 1)) begin
          read_breaks.push_back(instant - core_edge_base - span * k);
          instant += core_period;
        end
      end
      read_breaks.push_back(0.0);
      read_breaks.sort();
      piece_first.push_back(piece_start.size());
      for (int i = 0; i < read_breaks.size(); i++) begin
        real middle;
        if (i > 0 && read_breaks[i] - read_breaks[i - 1] < 1.0e-5) begin
          continue;
        end
        middle = i + 1 < read_breaks.size() ? (read_breaks[i] + read_breaks[i + 1]) / 2.0 : (read_breaks[i] + span) / 2.0;
        piece_start.push_back(read_breaks[i]);
        piece_value.push_back(predicted_bit(middle, status_reads[r].at, 1, windows) * 4 +
                              predicted_bit(middle, status_reads[r].at, 3, windows) + 5);
        breaks.push_back(read_breaks[i]);
      end
      piece_count.push_back(piece_start.size() - piece_first[$]);
      pointer.push_back(piece_first[$]);
    end
    breaks.sort();
    for (int i = 0; i < breaks.size(); i++) begin
      if (i + 1 < breaks.size() && breaks[i + 1] - breaks[i] < 1.0e-5) begin
        continue;
      end
      classes.push_back(i + 1 < breaks.size() ? (breaks[i] + breaks[i + 1]) / 2.0 : (breaks[i] + span) / 2.0);
    end

    // Walk the classes in order of phase
    covered_least = 1 << 30;
    covered_phase = 0.0;
    agreeing = 0;
    best_disagree = 1 << 30;
    best_phase = 0.0;
    foreach (classes[c]) begin
      int covered;
      int disagree;
      covered = 0;
      disagree = 0;
      foreach (status_reads[r]) begin
        int value;
        int bit1;
        int bit3;
        while (pointer[r] + 1 < piece_first[r] + piece_count[r] && piece_start[pointer[r] + 1] <= classes[c]) begin
          pointer[r]++;
        end
        value = piece_value[pointer[r]] - 5;
        bit1 = value >= 2 ? 1 : (value <= -2 ? -1 : 0);
        bit3 = value - 4 * bit1;
        if (bit1 == 1) begin
          covered++;
        end
        if ((bit1 >= 0 && bit1 != status_reads[r].value[1]) || (bit3 >= 0 && bit3 != status_reads[r].value[3])) begin
          disagree++;
        end
      end
      if (covered < covered_least) begin
        covered_least = covered;
        covered_phase = classes[c];
      end
      if (disagree == 0) begin
        agreeing++;
      end
      if (disagree < best_disagree) begin
        best_disagree = disagree;
        best_phase = classes[c];
      end
    end
    $display("cycle %0d: %0d reads, %0d phase classes of the refresh; each has at least %0d reads that must show bit 1, %0d agree with every read",
             cycle, status_reads.size(), classes.size(), covered_least, agreeing);
    if (covered_least == 0) begin
      fail($sformatf("the flushes leave the refresh phase %0.3f ns with no read that must show STATUS bit 1",
                     covered_phase));
    end
    if (agreeing == 0) begin
      fail($sformatf("no phase of a refresh every third ring cycle agrees with the STATUS reads; the closest, %0.3f ns, disagrees with %0d",
                     best_phase, best_disagree));
    end
  endtask

  task automatic test_status();
    longint start_cycle;
    int start_ring;
    start_cycle = cycle;
    start_ring = ring_cycle;
    start_hub();
    measure_core_clock();
    for (int k = 0; k < 2; k++) begin
      age_new_min[k] = 1.0e9;
      age_old_max[k] = -1.0e9;
      age_changes[k] = 0;
    end
    status_reads.delete();
    status_windows.delete();

    // Four contexts of one agent fill set 30 of bank 2, so that every later fill evicts
    $display("cycle %0d: epoch closes held open by the acknowledgments of agent %0d", cycle, EVICTER);
    for (int n = 0; n < 4; n++) begin
      void'(fill_at(EVICTER, 2, 30, n, 0));
      wait_quiet(5, 1000);
    end
    pool.hold_acks[EVICTER] = 1;
    for (int round = 0; round < 9; round++) begin
      status_close(round);
    end
    pool.hold_acks[EVICTER] = 0;
    wait_quiet(20, 4000);
    settle_shadow();

    $display("cycle %0d: flushes at every ring phase", cycle);
    status_flushes(24);
    wait_quiet(20, 4000);
    status_phases();
    $display("FIGURE status_top_new_min_rc %0.2f", age_new_min[1]);
    $display("FIGURE status_top_old_max_rc %0.2f", age_old_max[1]);
    $display("cycle %0d: status took %0d core cycles and %0d ring cycles", cycle, cycle - start_cycle,
             ring_cycle - start_ring);
  endtask

  // Fills that evict, one per credit on each streaming port
  localparam int RATE_WARMUP = 100;
  localparam int RATE_WINDOW = 600;

  int rate_serial;

  // Contexts that no set holds yet, a round over every set of a port's two banks
  // after another, each filled by an agent of the given ports in turn
  function automatic void plan_new_contexts(int pair, int first_port, int port_count, int rounds);
    int count;
    count = 0;
    for (int round = 0; round < rounds; round++) begin
      for (int s = 0; s < SETS; s++) begin
        for (int b = 2 * pair; b < 2 * pair + 2; b++) begin
          int p;
          p = first_port + count % port_count;
          plan(OP_FILL, 14 * p + (count / port_count) % 14, context_of(b, s, {6'h2a, 16'(rate_serial)}), 0);
          rate_serial++;
          count++;
        end
      end
    end
  endfunction

  // Stream evicting fills from the given ports into their own banks and count the
  // fill acknowledgments of each port over a window
  task automatic evicting_stream(input bit [3:0] ports, input string what, output int acknowledged [PORTS]);
    longint start_acks;
    longint start_evictions;
    $display("cycle %0d: evicting fills, %s", cycle, what);
    for (int p = 0; p < PORTS; p++) begin
      acknowledged[p] = 0;
      if (ports[p]) begin
        plan_new_contexts(p, p, 1, WAYS);
      end
    end
    start_acks = mesh.fill_acks;
    start_evictions = mesh.evictions;
    traffic_kind = TRAFFIC_PLANNED;
    wait_cycles(RATE_WARMUP);
    for (int c = 0; c < RATE_WINDOW; c++) begin
      @(step_done);
      for (int p = 0; p < PORTS; p++) begin
        if (cpl_valid[p] === 1'b1 && cpl_data[p][15:14] == KIND_FILL_ACK) begin
          acknowledged[p]++;
        end
      end
    end

    // Drop the fills that the window did not need
    for (int p = 0; p < PORTS; p++) begin
      if (ports[p] && planned[p].size() == 0) begin
        fail($sformatf("%s: port %0d ran out of planned fills before the window ended", what, p));
      end
      planned[p].delete();
    end
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(20, 8000);
    settle_shadow();
    if (mesh.evictions - start_evictions != mesh.fill_acks - start_acks) begin
      fail($sformatf("%s: %0d evictions for %0d fills, not one each", what, mesh.evictions - start_evictions,
                     mesh.fill_acks - start_acks));
    end
    $display("cycle %0d: %s: %0d, %0d, %0d and %0d fills acknowledged on ports 0 to 3 in %0d cycles, each evicting",
             cycle, what, acknowledged[0], acknowledged[1], acknowledged[2], acknowledged[3], RATE_WINDOW);
  endtask

  task automatic test_eviction_rate();
    int alone [PORTS];
    int together [PORTS];
    int remote [PORTS];
    real port_rate;
    real all_rate;
    real remote_rate;
    start_hub();
    leave_broadcast(0);
    rate_serial = 0;

    // Every way of each port's two banks holds a context of one of that port's agents
    $display("cycle %0d: a context with an agent in every way of every bank", cycle);
    for (int p = 0; p < PORTS; p++) begin
      plan_new_contexts(p, p, 1, WAYS);
    end
    send_planned("contexts in every way");

    // Port 0 alone, then every port at once, each evicting its own agents' contexts
    evicting_stream(4'b0001, "port 0 alone", alone);
    evicting_stream(4'b1111, "every port", together);

    // The other ports' agents take every way of banks 0 and 1, then port 0 evicts them
    $display("cycle %0d: contexts of the agents of ports 1 to 3 in every way of banks 0 and 1", cycle);
    plan_new_contexts(0, 1, 3, WAYS);
    send_planned("contexts of other ports in banks 0 and 1");
    settle_shadow();
    evicting_stream(4'b0001, "port 0 alone, victims on other ports", remote);

    port_rate = real'(alone[0]) / real'(RATE_WINDOW);
    all_rate = real'(together[0] + together[1] + together[2] + together[3]) / real'(RATE_WINDOW);
    remote_rate = real'(remote[0]) / real'(RATE_WINDOW);
    $display("FIGURE evicting_fills_per_cycle_port %0.3f", port_rate);
    $display("FIGURE evicting_fills_per_cycle_all %0.3f", all_rate);
    $display("FIGURE evicting_fills_per_cycle_remote %0.3f", remote_rate);
    $display("cycle %0d: evicting fills run at %0.3f per cycle on one port and %0.3f on four, below the one per port of the interface document",
             cycle, port_rate, all_rate);

    // Fail only well below the figures measured at both grades (0.622, 2.483 and 0.805)
    if (port_rate < 0.50 || all_rate < 2.00 || remote_rate < 0.64) begin
      fail($sformatf("evicting fills at %0.3f, %0.3f and %0.3f per cycle, below the bounds of 0.50, 2.00 and 0.64",
                     port_rate, all_rate, remote_rate));
    end
  endtask

  // Core resets shorter than a core cycle, with the copy-back in flight
  localparam int PULSES = 12;
  localparam int PULSE_SPACING = 60;

  // Pulse the core reset between two core edges. No edge samples the pin low, and the
  // top's synchronizer holds its reset for the two edges after the pulse.
  task automatic pulse_core_reset();
    #(period_ns * 0.1);
    core_rst_n = 0;
    reset_assert_cycle = cycle;
    model.core_reset();
    mesh.core_reset();
    pool.core_reset();
    #(period_ns * 0.2);
    core_rst_n = 1;
    mesh.reset_released(cycle);
  endtask

  task automatic test_copy_reset();
    int pulse_ring;
    int bank;
    start_hub();
    measure_core_clock();
    pulse_ring = ring_cycle + 10;
    for (int i = 0; i < PULSES; i++) begin
      real edge_time;
      real first_edge;
      bank = i % BANKS;

      // Every bank holds INJECT pending, so that the copied word changes at the reset
      while (ring_cycle < pulse_ring + 22) begin
        @(negedge ring_clk);
      end
      ring_write(15, 8'h02, 8'(INJECT_SINGLE | INJECT_DOUBLE));
      for (int b = 0; b < BANKS; b++) begin
        model.inject_pending[b] |= INJECT_SINGLE | INJECT_DOUBLE;
      end
      while (ring_cycle < pulse_ring + 44) begin
        @(negedge ring_clk);
      end
      ring_expect(1 + bank, 8'h02, 8'(INJECT_SINGLE | INJECT_DOUBLE), 8'h07, "INJECT before a short core reset");

      // The banks' first reset edge is the third core edge after the pulse, behind the
      // register in front of each bank and the bank's input register. Place it in the core
      // cycle from 0.2 ns after a ring edge, one ring cycle later for each pulse, so that
      // the pulses meet the copy-back in every step of its handshake.
      pulse_ring += PULSE_SPACING + i;
      while (ring_cycle < pulse_ring - 1) begin
        @(negedge ring_clk);
      end
      @(posedge ring_clk);
      edge_time = $realtime + RING_NS;
      first_edge = edge_at_or_after(edge_time + 0.2);
      while ($realtime < first_edge - 2.5 * core_period - 0.01) begin
        @(step_done);
      end
      $display("cycle %0d: core reset pulse %0d, the banks' first reset edge %0.3f ns after a ring edge", cycle, i,
               first_edge - edge_time);
      pulse_core_reset();

      // The reset cleared INJECT in every bank
      while (ring_cycle < pulse_ring + 8) begin
        @(negedge ring_clk);
      end
      ring_expect(1 + bank, 8'h02, 8'h00, 8'h07, "INJECT after a short core reset");
      wait_restarted(2000);
    end
    wait_quiet(20, 4000);
  endtask

  // The INJECT_BIT tests run in processes of their own. Verilator compiles each process
  // into one function, and that of the main process, with every other test inlined,
  // already takes the compiler many minutes.
  event inject_any_start;
  event inject_any_done;
  event inject_bit_start;
  event inject_bit_done;
  event aliases_start;
  event aliases_done;
  event replacement_start;
  event replacement_done;
  event flush_start;
  event flush_done;
  event ports_start;
  event ports_done;
  event poison_start;
  event poison_done;
  event copies_start;
  event copies_done;
  event status_start;
  event status_done;
  event generations_start;
  event generations_done;
  event reset_writes_start;
  event reset_writes_done;
  event write_window_start;
  event write_window_done;

  initial begin
    forever begin
      @(inject_any_start);
      test_inject_any();
      -> inject_any_done;
    end
  end

  initial begin
    forever begin
      @(inject_bit_start);
      inject_bit_registers();
      -> inject_bit_done;
    end
  end

  initial begin
    forever begin
      @(aliases_start);
      test_aliases();
      -> aliases_done;
    end
  end

  initial begin
    forever begin
      @(replacement_start);
      test_replacement();
      -> replacement_done;
    end
  end

  initial begin
    forever begin
      @(flush_start);
      test_flush();
      -> flush_done;
    end
  end

  initial begin
    forever begin
      @(ports_start);
      test_ports();
      -> ports_done;
    end
  end

  initial begin
    forever begin
      @(poison_start);
      test_poison();
      -> poison_done;
    end
  end

  initial begin
    forever begin
      @(copies_start);
      test_copies();
      -> copies_done;
    end
  end

  initial begin
    forever begin
      @(status_start);
      test_status();
      -> status_done;
    end
  end

  initial begin
    forever begin
      @(generations_start);
      test_generations();
      -> generations_done;
    end
  end

  initial begin
    forever begin
      @(reset_writes_start);
      test_reset_writes();
      -> reset_writes_done;
    end
  end

  initial begin
    forever begin
      @(write_window_start);
      test_write_window();
      -> write_window_done;
    end
  end

  event eviction_rate_start;
  event eviction_rate_done;

  initial begin
    forever begin
      @(eviction_rate_start);
      test_eviction_rate();
      -> eviction_rate_done;
    end
  end

  event copy_reset_start;
  event copy_reset_done;

  initial begin
    forever begin
      @(copy_reset_start);
      test_copy_reset();
      -> copy_reset_done;
    end
  end

  // Reset both domains between two tests of one run, and start again from fresh models
  task automatic power_cycle();
    @(step_done);
    #(period_ns * 0.3);
    core_rst_n = 0;
    ring_rst_n = 0;
    reset_assert_cycle = cycle;
    ring_reset_cycle = ring_cycle;
    $display("cycle %0d: both resets asserted before the next test", cycle);
    wait_cycles(20);
    new_models();
    ring_latency_check = 1;
  endtask

  // Start the watchdogs of a test
  // A test whose steps wait mostly on ring accesses is held to a limit in
  // ring cycles, any other to one in core cycles, so that each limit holds at
  // 909 and 833 ps. A hung test never ends, and its limit lies well past the
  // start of the hub.
  function automatic void start_limits();
    cycle_limit = 0;
    ring_cycle_limit = 0;
    test_start_cycle = cycle;
    test_start_ring_cycle = ring_cycle;
    longest_quiet = 0;
    longest_quiet_cycle = 0;
    case (test_name)
      "workload": cycle_limit = 9000;
      "latency": cycle_limit = 2000;
      "syncs": cycle_limit = 15000;
      "evict": cycle_limit = 14000;
      "broadcast": ring_cycle_limit = 1300;
      "core_reset": ring_cycle_limit = 2400;
      "ring_reset": ring_cycle_limit = 1900;
      "errors": ring_cycle_limit = 9800;
      "race": cycle_limit = 11000;
      "bypass": cycle_limit = 10000;
      "random": cycle_limit = 10000;
      "registers": ring_cycle_limit = 10300;
      "inject_any": ring_cycle_limit = 11300;
      "aliases": cycle_limit = 8000;
      "replacement": cycle_limit = 9000;
      "flush": ring_cycle_limit = 1800;
      "ports": cycle_limit = 26000;
      "poison": ring_cycle_limit = 13600;
      "copies": ring_cycle_limit = 3000;
      "status": ring_cycle_limit = 2000;
      "generations": ring_cycle_limit = 410;
      "reset_writes": ring_cycle_limit = 770;
      "write_window": ring_cycle_limit = 20100;
      "eviction_rate": cycle_limit = 9500;
      "copy_reset": ring_cycle_limit = 1400;
      "hang_credits": cycle_limit = 10000;
      "hang_idle": cycle_limit = 10000;
      "hang_ring": ring_cycle_limit = 2000;
      default: fail($sformatf("watchdog: no limit for test %s", test_name));
    endcase
  endfunction

  function automatic void new_models();
    hub_ref previous;
    previous = model;
    model = new();
    if (previous != null) begin
      model.continue_generation(previous);
    end
    mesh = new();
    pool = new();
    mesh.model = model;
    mesh.agents = pool;
    pool.mesh = mesh;
    pool.model = model;
  endfunction

  task automatic run_test();
    start_limits();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "syncs": test_syncs();
      "evict": test_evict();
      "broadcast": test_broadcast();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "errors": test_errors();
      "race": test_race();
      "bypass": test_bypass();
      "random": test_random();
      "registers": test_registers();
      "hang_credits", "hang_idle", "hang_ring": begin
        -> hang_start;
        @(hang_done);
      end
      "inject_any": begin
        -> inject_any_start;
        @(inject_any_done);
      end
      "aliases": begin
        -> aliases_start;
        @(aliases_done);
      end
      "replacement": begin
        -> replacement_start;
        @(replacement_done);
      end
      "flush": begin
        -> flush_start;
        @(flush_done);
      end
      "ports": begin
        -> ports_start;
        @(ports_done);
      end
      "poison": begin
        -> poison_start;
        @(poison_done);
      end
      "copies": begin
        -> copies_start;
        @(copies_done);
      end
      "status": begin
        -> status_start;
        @(status_done);
      end
      "generations": begin
        -> generations_start;
        @(generations_done);
      end
      "reset_writes": begin
        -> reset_writes_start;
        @(reset_writes_done);
      end
      "write_window": begin
        -> write_window_start;
        @(write_window_done);
      end
      "eviction_rate": begin
        -> eviction_rate_start;
        @(eviction_rate_done);
      end
      "copy_reset": begin
        -> copy_reset_start;
        @(copy_reset_done);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Everything answered and every credit home
    traffic_kind = TRAFFIC_NONE;
    wait_quiet(100, 10000);
    model.finish();
    mesh.check_credits_home();
    if (!pool.idle()) begin
      fail("agents still busy at the end of the run");
    end
    $display("cycle %0d: %s done, %0d requests, %0d messages", cycle, test_name, mesh.requests_sent, mesh.messages);
    $display("cycle %0d: %s took %0d core cycles and %0d ring cycles, longest wait for a message %0d core cycles at cycle %0d",
             cycle, test_name, cycle - test_start_cycle, ring_cycle - test_start_ring_cycle, longest_quiet,
             longest_quiet_cycle);
  endtask

  // Run each test of the list, as in +test=latency,inject_any
  initial begin
    string names[$];
    int start;
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    verbose = $test$plusargs("verbose");
    random_seed(seed_value);
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 0;
      req_data[p] = 0;
      inv_credit[p] = 0;
      cpl_credit[p] = 0;
    end
    new_models();

    start = 0;
    for (int i = 0; i <= test_list.len(); i++) begin
      if (i == test_list.len() || test_list[i] == ",") begin
        names.push_back(test_list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        power_cycle();
      end
      test_name = names[i];
      run_test();
    end
    end_run();
  end

endmodule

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
  int         seed_value;
  longint     cycle;
  longint     cycle_limit;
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

  function automatic void step();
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
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
      end_run();
    end
    if (model.unresolved() == 0) begin
      rest_cycle = cycle;
    end
    if (model.unresolved() > 0 && cycle > mesh.last_output_cycle + 4000 && cycle > rest_cycle + 4000 &&
        cycle > reset_assert_cycle + 4000) begin
      fail($sformatf("watchdog: no message from the hub for 4000 cycles while requests wait (%s)", model.waiting_text()));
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

  always @(negedge ring_clk) begin
    bit [9:0] entry;
    ring_frame_t frame;
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      if (ring_cycle > ring_reset_cycle + 1 && ring_out_valid === 1'b1) begin
        fail("ring_out_valid high during ring reset");
      end
      collect_length = 0;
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

  task automatic assert_core_reset(input int low_cycles);
    @(step_done);
    #(period_ns * 0.3);
    core_rst_n = 0;
    reset_assert_cycle = cycle;
    $display("cycle %0d: core reset asserted", cycle);
    model.core_reset();
    mesh.core_reset();
    pool.core_reset();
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

  task automatic test_core_reset();
    bit [7:0] value;
    bit [7:0] first_generation;
    bit [31:0] holder_context;
    ingress_msg held_ack;
    ingress_msg stale_fill;
    ingress_msg stale_sync;
    ingress_msg stale_restart;
    ingress_msg stale_ack;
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
    model.ring_reset();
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

    // A tag parity error in every set of every bank, each counted once however often it is seen
    $display("cycle %0d: tag parity in every set", cycle);
    begin
      bit [7:0] parity_before [BANKS];
      for (int b = 0; b < BANKS; b++) begin
        ring_read(1 + b, 8'h05, parity_before[b]);
      end
      for (int set = 0; set < SETS; set++) begin
        ring_write(15, 8'h02, 8'(INJECT_PARITY));
        for (int b = 0; b < BANKS; b++) begin
          model.inject_pending[b] |= INJECT_PARITY;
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

  task automatic test_registers();
    ring_frame_t result;
    bit received;
    cycle_limit = 120000;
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
    @(negedge ring_clk);
    #(1.7);
    ring_rst_n = 0;
    ring_reset_cycle = ring_cycle;
    repeat (5) @(negedge ring_clk);
    #(2.3);
    ring_rst_n = 1;
    release_ring_cycle = ring_cycle;
    model.ring_reset();
    ring_frames.delete();
    wait_ring_copies();
    top_value[2] = 8'h00;
    top_value[3] = 8'h00;
    read_back(1, 1, 1, "after a ring reset");
    check_seed_bank(3, 9, "seed 25a kept by the core over a ring reset");
    bank_value[3][3] += 1;
    wait_cycles(60);
    read_back(1, 1, 0, "at the end");
  endtask

  // Run
  initial begin
    cycle_limit = 60000;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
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
    model = new();
    mesh = new();
    pool = new();
    mesh.model = model;
    mesh.agents = pool;
    pool.mesh = mesh;
    pool.model = model;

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
    end_run();
  end

endmodule

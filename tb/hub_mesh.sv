// Mesh stops and agents around the invalidation hub

`timescale 1ns / 1ps

package hub_mesh_pkg;

  import hub_ref_pkg::*;

  typedef class agent_pool;

  // A fill report and the walk that follows it
  class fill_rec;
    int agent;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [35:0] page;
    bit [7:0] tag;
    bit walking;
    bit cancelled;
    bit no_install;
    bit retired;
    op_rec request;
    longint report_cycle;
    longint walk_start;
    longint walk_end;
  endclass

  // An invalidation as its requester sent it
  class inv_rec;
    int serial;
    int port;
    int agent;
    bit [3:0] op;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [35:0] page;
    longint cycle;
  endclass

  // A sync as its requester sent it
  class sync_req;
    int agent;
    int port;
    bit [7:0] tag;
    int inv_limit;
    longint sent_cycle;
    bit done;
    longint done_cycle;
    op_rec request;
  endclass

  // A message from an agent to a hub port
  class ingress_msg;
    bit [95:0] data;
    int agent;
    int port;
    int arrival;
    bit ack_class;
    longint ready_cycle;
    bit held;
    bit survives_reset;
    longint sent_cycle;
    op_rec request;
    inv_rec invalidation;
    sync_req sync;
  endclass

  // A sync acknowledgment that an agent owes
  class owed_ack;
    int id;
    int port;
    longint received;
    longint ready;
    fill_rec blockers[$];
  endclass

  // A message on its way from a hub port to one agent
  class delivery;
    int port;
    bit completion;
    bit [127:0] data;
  endclass

  // Translations installed at one agent, keyed by VMID, ASID and page
  class translation_table;
    longint walk_start[bit [67:0]];

    function bit covers(bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [67:0] key);
      case (op)
        OP_INV_PAGE: return key[67:36] == {vmid, asid};
        OP_INV_ASID, OP_EVICT: return key[67:36] == {vmid, asid};
        OP_INV_VMID: return key[67:52] == vmid;
        OP_INV_ALL: return 1;
        default: return 0;
      endcase
    endfunction

    function void add(bit [67:0] key, longint start, int limit);
      bit [67:0] first;
      if (!walk_start.exists(key) && walk_start.size() >= limit) begin
        void'(walk_start.first(first));
        walk_start.delete(first);
      end
      walk_start[key] = start;
    endfunction

    // Drop what an invalidation or eviction covers; by page only its own page
    function void drop(bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [35:0] page);
      bit [67:0] doomed[$];
      if (op == OP_INV_PAGE) begin
        if (walk_start.exists({vmid, asid, page})) begin
          walk_start.delete({vmid, asid, page});
        end
        return;
      end
      foreach (walk_start[key]) begin
        if (covers(op, vmid, asid, key)) begin
          doomed.push_back(key);
        end
      end
      foreach (doomed[i]) begin
        walk_start.delete(doomed[i]);
      end
    endfunction

    // Keys that an invalidation covers and whose walk began at or before a cycle
    function void stale_keys(bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [35:0] page, longint cycle,
                             ref bit [67:0] found[$]);
      if (op == OP_INV_PAGE) begin
        if (walk_start.exists({vmid, asid, page}) && walk_start[{vmid, asid, page}] <= cycle) begin
          found.push_back({vmid, asid, page});
        end
        return;
      end
      foreach (walk_start[key]) begin
        if (covers(op, vmid, asid, key) && walk_start[key] <= cycle) begin
          found.push_back(key);
        end
      end
    endfunction

    function void clear();
      walk_start.delete();
    endfunction

    function bit holds(bit [15:0] vmid, bit [15:0] asid);
      foreach (walk_start[key]) begin
        if (key[67:36] == {vmid, asid}) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  class mesh_model;

    hub_ref model;
    agent_pool agents;

    // Pins, sampled and driven by the bench
    bit         in_req_credit [PORTS];
    bit         in_ack_credit [PORTS];
    bit         in_inv_valid  [PORTS];
    bit [127:0] in_inv_data   [PORTS];
    bit         in_cpl_valid  [PORTS];
    bit [15:0]  in_cpl_data   [PORTS];
    bit         out_req_valid [PORTS];
    bit [95:0]  out_req_data  [PORTS];
    bit         out_inv_credit[PORTS];
    bit         out_cpl_credit[PORTS];

    // Ingress side
    list #(ingress_msg) request_queue[PORTS];
    list #(ingress_msg) ack_queue[PORTS];
    int         req_credits [PORTS];
    int         ack_credits [PORTS];
    int         req_initial [PORTS];
    int         ack_initial [PORTS];
    longint     req_last_pulse [PORTS];
    longint     ack_last_pulse [PORTS];
    list #(longint) acks_in_hub[PORTS];
    longint     release_cycle;
    bit         released;
    bit         hub_ready [PORTS];

    // Egress side
    int         inv_depth [PORTS];
    int         cpl_depth [PORTS];
    list #(bit [127:0]) inv_buffer[PORTS];
    list #(bit [15:0]) cpl_buffer[PORTS];
    list #(bit [15:0]) cpl_carry[PORTS];
    int         inv_hub_credits [PORTS];
    int         cpl_hub_credits [PORTS];
    int         inv_return [PORTS];
    int         cpl_return [PORTS];
    bit         inv_hold [PORTS];
    bit         cpl_hold [PORTS];

    // Counts for the figures
    longint     fill_acks;
    longint     invalidations;
    longint     evictions;
    longint     messages;
    longint     last_output_cycle;
    longint     requests_sent;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        request_queue[p] = new();
        ack_queue[p] = new();
        acks_in_hub[p] = new();
        inv_buffer[p] = new();
        cpl_buffer[p] = new();
        cpl_carry[p] = new();
        inv_depth[p] = 15;
        cpl_depth[p] = 15;
      end
      released = 0;
    endfunction

    // Reset the mesh stops together with the hub
    function void core_reset();
      for (int p = 0; p < PORTS; p++) begin
        ingress_msg kept[$];
        foreach (request_queue[p].items[i]) begin
          if (request_queue[p].items[i].survives_reset) begin
            kept.push_back(request_queue[p].items[i]);
          end
        end
        request_queue[p].replace(kept);
        kept.delete();
        foreach (ack_queue[p].items[i]) begin
          if (ack_queue[p].items[i].survives_reset) begin
            kept.push_back(ack_queue[p].items[i]);
          end
        end
        ack_queue[p].replace(kept);
        req_credits[p] = 0;
        ack_credits[p] = 0;
        req_initial[p] = 4;
        ack_initial[p] = 4;
        acks_in_hub[p].clear();
        inv_buffer[p].clear();

        // Held completions have left the mesh stop and stay in the mesh
        while (cpl_hold[p] && cpl_buffer[p].size() > 0) begin
          cpl_carry[p].push(cpl_buffer[p].pop());
        end
        cpl_buffer[p].clear();
        inv_hub_credits[p] = 0;
        cpl_hub_credits[p] = 0;
        inv_return[p] = 0;
        cpl_return[p] = 0;
        out_req_valid[p] = 0;
        out_req_data[p] = 0;
        out_inv_credit[p] = 0;
        out_cpl_credit[p] = 0;
        hub_ready[p] = 0;
      end
      released = 0;
    endfunction

    // The reset is released: the mesh stops return their own credits
    function void reset_released(longint cycle);
      release_cycle = cycle;
      released = 1;
      for (int p = 0; p < PORTS; p++) begin
        inv_return[p] = inv_depth[p];
        cpl_return[p] = cpl_depth[p];
        req_last_pulse[p] = -10;
        ack_last_pulse[p] = -10;
      end
    endfunction

    // Credit pulses from the hub; the first one shows that the port takes transfers
    function void take_credits(int p);
      if (in_req_credit[p] || in_ack_credit[p]) begin
        hub_ready[p] = 1;
      end
      if (in_req_credit[p] || in_ack_credit[p]) begin
        note($sformatf("port %0d credit request %0d acknowledgment %0d", p, in_req_credit[p], in_ack_credit[p]));
      end
      if (in_req_credit[p]) begin
        if (req_initial[p] > 0) begin
          if (req_initial[p] < 4 && req_last_pulse[p] != now - 1) begin
            fail($sformatf("port %0d: initial request credits not returned one per cycle", p));
          end
          req_initial[p]--;
          req_last_pulse[p] = now;
          req_credits[p]++;
        end else begin
          req_credits[p]++;
          model.on_dispatch(p);
        end
        if (req_credits[p] > 4) begin
          fail($sformatf("port %0d: hub returned more request credits than its four", p));
        end
      end
      if (in_ack_credit[p]) begin
        if (ack_initial[p] > 0) begin
          if (ack_initial[p] < 4 && ack_last_pulse[p] != now - 1) begin
            fail($sformatf("port %0d: initial acknowledgment credits not returned one per cycle", p));
          end
          ack_initial[p]--;
          ack_last_pulse[p] = now;
        end else if (acks_in_hub[p].size() == 0) begin
          fail($sformatf("port %0d: acknowledgment credit returned with no acknowledgment in the hub", p));
        end else begin
          void'(acks_in_hub[p].pop());
        end
        ack_credits[p]++;
        if (ack_credits[p] > 4) begin
          fail($sformatf("port %0d: hub returned more acknowledgment credits than its four", p));
        end
      end
      if (released && now == release_cycle + 10) begin
        if (req_initial[p] == 4 || ack_initial[p] == 4) begin
          fail($sformatf("port %0d: no initial credits within 10 cycles of the reset release", p));
        end
      end
      if (acks_in_hub[p].size() > 0 && now > acks_in_hub[p].items[0] + 4) begin
        fail($sformatf("port %0d: acknowledgment credit not returned within 4 cycles", p));
        void'(acks_in_hub[p].pop());
      end
    endfunction

    // Messages from the hub into the mesh stop buffers
    function void take_messages(int p);
      if (in_inv_valid[p]) begin
        messages++;
        last_output_cycle = now;
        if (inv_hub_credits[p] == 0) begin
          fail($sformatf("port %0d: invalidation channel message without a credit", p));
        end else begin
          inv_hub_credits[p]--;
        end
        case (in_inv_data[p][127:124])
          OP_INV_PAGE, OP_INV_ASID, OP_INV_VMID, OP_INV_ALL: invalidations++;
          OP_EVICT: evictions++;
          default: ;
        endcase
        model.on_inv(p, in_inv_data[p]);
        inv_buffer[p].push(in_inv_data[p]);
      end
      if (in_cpl_valid[p]) begin
        messages++;
        last_output_cycle = now;
        if (cpl_hub_credits[p] == 0) begin
          fail($sformatf("port %0d: completion channel message without a credit", p));
        end else begin
          cpl_hub_credits[p]--;
        end
        if (in_cpl_data[p][15:14] == KIND_FILL_ACK) begin
          fill_acks++;
        end
        model.on_cpl(p, in_cpl_data[p]);
        cpl_buffer[p].push(in_cpl_data[p]);
      end
    endfunction

    // One core cycle of the mesh stops, between two sampling points
    function void step();
      for (int p = 0; p < PORTS; p++) begin
        take_credits(p);
        take_messages(p);
      end

      // Deliver buffered messages and return their credits
      for (int p = 0; p < PORTS; p++) begin
        out_inv_credit[p] = 0;
        out_cpl_credit[p] = 0;
        // Completions carried over a core reset arrive ahead of the port's restart
        if (!cpl_hold[p] && cpl_carry[p].size() > 0) begin
          agents.deliver_cpl(p, cpl_carry[p].pop());
        end
        if (!inv_hold[p] && cpl_carry[p].size() == 0 && inv_buffer[p].size() > 0) begin
          agents.deliver_inv(p, inv_buffer[p].pop());
          inv_return[p]++;
        end
        if (!cpl_hold[p] && cpl_buffer[p].size() > 0) begin
          agents.deliver_cpl(p, cpl_buffer[p].pop());
          cpl_return[p]++;
        end
        if (hub_ready[p] && inv_return[p] > 0) begin
          out_inv_credit[p] = 1;
          inv_return[p]--;
          inv_hub_credits[p]++;
        end
        if (hub_ready[p] && cpl_return[p] > 0) begin
          out_cpl_credit[p] = 1;
          cpl_return[p]--;
          cpl_hub_credits[p]++;
        end
      end
    endfunction

    // Whether an agent has an older request still waiting in the mesh stop
    function bit request_ahead(int p, ingress_msg m);
      foreach (request_queue[p].items[i]) begin
        if (request_queue[p].items[i].agent == m.agent && request_queue[p].items[i].arrival < m.arrival) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit restart_ack_ahead(int p, ingress_msg m);
      foreach (ack_queue[p].items[i]) begin
        if (ack_queue[p].items[i].agent == m.agent && ack_queue[p].items[i].arrival < m.arrival &&
            ack_queue[p].items[i].data[95:92] == OP_RESTART_ACK) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Oldest acknowledgment whose agent has nothing held ahead of it. A restart
    // acknowledgment also waits for the agent's older requests in the mesh stop, so
    // that the port register sees the agent's messages in the agent's order.
    function ingress_msg next_ack(int p);
      bit blocked[64];
      foreach (ack_queue[p].items[i]) begin
        ingress_msg m;
        m = ack_queue[p].items[i];
        if (blocked[m.agent]) begin
          continue;
        end
        if (m.held || m.ready_cycle > now || (m.data[95:92] == OP_RESTART_ACK && request_ahead(p, m))) begin
          blocked[m.agent] = 1;
        end else begin
          ack_queue[p].remove(i);
          return m;
        end
      end
      return null;
    endfunction

    // Oldest request whose agent has nothing held ahead of it, in either class
    function ingress_msg next_request(int p);
      bit blocked[64];
      foreach (request_queue[p].items[i]) begin
        ingress_msg m;
        m = request_queue[p].items[i];
        if (blocked[m.agent]) begin
          continue;
        end
        if (m.held || m.ready_cycle > now || restart_ack_ahead(p, m)) begin
          blocked[m.agent] = 1;
        end else begin
          request_queue[p].remove(i);
          return m;
        end
      end
      return null;
    endfunction

    // Send one message per port, acknowledgments first
    function void ingress();
      for (int p = 0; p < PORTS; p++) begin
        ingress_msg m;
        m = null;
        out_req_valid[p] = 0;
        out_req_data[p] = 0;
        if (!released) begin
          continue;
        end
        if (ack_credits[p] > 0) begin
          m = next_ack(p);
        end
        if (m != null) begin
          note($sformatf("port %0d takes %s of agent %0d", p, op_name(m.data[95:92]), m.data[91:86]));
          ack_credits[p]--;
          acks_in_hub[p].push(now);
          if (m.data[95:92] == OP_SYNC_ACK) begin
            model.on_ack(int'(m.data[91:86]), int'(m.data[13:10]), p);
          end else if (m.data[95:92] == OP_RESTART_ACK) begin
            model.on_restart_ack(int'(m.data[91:86]), m.data[17:10], p);
          end
        end else if (req_credits[p] > 0) begin
          m = next_request(p);
          if (m != null) begin
            note($sformatf("port %0d takes %s of agent %0d", p, op_name(m.data[95:92]), m.data[91:86]));
            req_credits[p]--;
            requests_sent++;
            if (m.request != null) begin
              model.on_sent(p, m.request);
            end
            agents.request_sent(p, m);
          end
        end
        if (m != null) begin
          m.sent_cycle = now;
          out_req_valid[p] = 1;
          out_req_data[p] = m.data;
        end
      end
    endfunction

    function bit idle();
      for (int p = 0; p < PORTS; p++) begin
        if (request_queue[p].size() > 0 || ack_queue[p].size() > 0 ||
            inv_buffer[p].size() > 0 || cpl_buffer[p].size() > 0 || cpl_carry[p].size() > 0 ||
            acks_in_hub[p].size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Every credit back home once the hub is idle
    function void check_credits_home();
      for (int p = 0; p < PORTS; p++) begin
        if (req_credits[p] != 4 || ack_credits[p] != 4) begin
          fail($sformatf("port %0d: at rest the mesh stop holds %0d request and %0d acknowledgment credits, not 4 and 4",
                         p, req_credits[p], ack_credits[p]));
        end
        if (inv_hub_credits[p] != inv_depth[p] || cpl_hub_credits[p] != cpl_depth[p]) begin
          fail($sformatf("port %0d: at rest the hub holds %0d and %0d egress credits, not %0d and %0d",
                         p, inv_hub_credits[p], cpl_hub_credits[p], inv_depth[p], cpl_depth[p]));
        end
      end
    endfunction

  endclass

  class agent_pool;

    mesh_model mesh;
    hub_ref model;

    list #(fill_rec) fills[AGENTS];
    fill_rec   walking[$];
    translation_table installed[AGENTS];
    list #(owed_ack) acks[AGENTS];
    list #(delivery) backlog[AGENTS];
    list #(ingress_msg) deferred[AGENTS];
    bit        hold_delivery [AGENTS];
    bit        seen_restart [AGENTS][PORTS];
    bit [7:0]  seen_generation [AGENTS][PORTS];
    bit        awaiting_restart [AGENTS][PORTS];
    bit        answered [AGENTS];
    bit        restart_owed [AGENTS];
    bit [7:0]  owed_generation [AGENTS];
    longint    restart_ready [AGENTS];
    int        restart_delay [AGENTS];
    int        ack_delay_min [AGENTS];
    int        ack_delay_max [AGENTS];
    bit        hold_acks [AGENTS];
    int        walk_min;
    int        walk_max;
    int        install_limit;
    bit [7:0]  next_tag [AGENTS];
    list #(sync_req) my_syncs[AGENTS];
    list #(inv_rec) port_invs[PORTS];
    int        inv_serial;
    int        arrival;
    longint    reset_cycle;
    bit        reset_checked;
    ingress_msg last_message;
    ingress_msg last_answer [AGENTS];

    // Counts
    longint    walks_installed [AGENTS];
    longint    walks_used_once [AGENTS];
    longint    reports [AGENTS];
    longint    cancels;
    longint    syncs_done;
    longint    checks_made;
    longint    dropped_completions [AGENTS];
    longint    restart_answers [AGENTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        port_invs[p] = new();
      end
      for (int a = 0; a < AGENTS; a++) begin
        installed[a] = new();
        fills[a] = new();
        acks[a] = new();
        backlog[a] = new();
        deferred[a] = new();
        my_syncs[a] = new();
        answered[a] = 1;
        ack_delay_min[a] = 1;
        ack_delay_max[a] = 4;
        restart_delay[a] = 2;
      end
      walk_min = 3;
      walk_max = 12;
      install_limit = 96;
      reset_checked = 1;
    endfunction

    function int home(int agent);
      return agent / 14;
    endfunction

    function bit [7:0] take_tag(int a);
      next_tag[a]++;
      return next_tag[a];
    endfunction

    function ingress_msg make_message(int p, int a, bit [95:0] data, bit ack_class, op_rec request);
      ingress_msg m;
      m = new();
      m.data = data;
      m.agent = a;
      m.port = p;
      m.ack_class = ack_class;
      m.ready_cycle = now;
      m.request = request;
      last_message = m;
      return m;
    endfunction

    function void push_message(ingress_msg m);
      m.arrival = arrival++;
      m.ready_cycle = now;
      if (m.ack_class) begin
        m.held = hold_acks[m.agent];
        mesh.ack_queue[m.port].push(m);
      end else begin
        mesh.request_queue[m.port].push(m);
      end
    endfunction

    function ingress_msg enqueue(int a, bit [95:0] data, bit ack_class, op_rec request);
      ingress_msg m;
      m = make_message(home(a), a, data, ack_class, request);
      push_message(m);
      return m;
    endfunction

    function op_rec new_request(int a, bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [35:0] page, bit [7:0] tag);
      op_rec r;
      r = new();
      r.op = op;
      r.agent = a;
      r.vmid = vmid;
      r.asid = asid;
      r.page = page;
      r.tag = tag;
      return r;
    endfunction

    // The mesh stop sent a request: invalidations and syncs take their place in the port's order
    function void request_sent(int p, ingress_msg m);
      if (m.invalidation != null) begin
        m.invalidation.serial = inv_serial++;
        m.invalidation.port = p;
        port_invs[p].push(m.invalidation);
      end
      if (m.sync != null) begin
        m.sync.inv_limit = inv_serial;
        m.sync.sent_cycle = now;
      end
    endfunction

    // Report a fill, after which the agent walks
    function fill_rec report_fill(int a, bit [15:0] vmid, bit [15:0] asid, bit [35:0] page);
      fill_rec f;
      f = new();
      f.agent = a;
      f.vmid = vmid;
      f.asid = asid;
      f.page = page;
      send_fill(f);
      fills[a].push(f);
      return f;
    endfunction

    // An agent that has not answered the restart reports once it has
    function void send_fill(fill_rec f);
      f.tag = take_tag(f.agent);
      f.report_cycle = now;
      f.cancelled = 0;
      f.no_install = 0;
      f.request = new_request(f.agent, OP_FILL, f.vmid, f.asid, f.page, f.tag);
      if (!answered[f.agent]) begin
        return;
      end
      reports[f.agent]++;
      void'(enqueue(f.agent, ingress_word(OP_FILL, f.agent, f.vmid, f.asid, f.page, f.tag), 0, f.request));
    endfunction

    // Send a fill report now, even before the agent's restart answer. The hub must drop
    // such a copy, and the agent reports the fill again, with a new tag, once it answers.
    function op_rec send_early(fill_rec f);
      op_rec r;
      r = new_request(f.agent, OP_FILL, f.vmid, f.asid, f.page, f.tag);
      void'(enqueue(f.agent, ingress_word(OP_FILL, f.agent, f.vmid, f.asid, f.page, f.tag), 0, r));
      return r;
    endfunction

    // Send an invalidation now, even before the agent's restart answer. The hub must drop
    // that copy, and the agent sends the invalidation again once it answers.
    function op_rec send_invalidation_early(int a, bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [35:0] page);
      op_rec r;
      void'(send_invalidation(a, op, vmid, asid, page));
      r = new_request(a, op, vmid, asid, page, 8'h00);
      push_message(make_message(home(a), a, ingress_word(op, a, vmid, asid, page, 8'h00), 0, r));
      return r;
    endfunction

    // Send an invalidation as a requester, after changing its page tables
    function op_rec send_invalidation(int a, bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [35:0] page);
      inv_rec v;
      op_rec r;
      ingress_msg m;
      v = new();
      v.agent = a;
      v.op = op;
      v.vmid = vmid;
      v.asid = asid;
      v.page = page;
      v.cycle = now;
      r = new_request(a, op, vmid, asid, page, 8'h00);
      m = make_message(home(a), a, ingress_word(op, a, vmid, asid, page, 8'h00), 0, r);
      m.invalidation = v;
      if (answered[a]) begin
        push_message(m);
      end else begin
        deferred[a].push(m);
      end
      return r;
    endfunction

    function sync_req send_sync(int a);
      sync_req s;
      s = new();
      s.agent = a;
      s.port = home(a);
      my_syncs[a].push(s);
      resend_sync(s);
      return s;
    endfunction

    function void resend_sync(sync_req s);
      ingress_msg m;
      s.tag = take_tag(s.agent);
      s.request = new_request(s.agent, OP_SYNC, 0, 0, 0, s.tag);
      if (!answered[s.agent]) begin
        return;
      end
      m = enqueue(s.agent, ingress_word(OP_SYNC, s.agent, 0, 0, 0, s.tag), 0, s.request);
      m.sync = s;
    endfunction

    // Send any raw message, such as a reserved operation, on the agent's home port or another
    function void send_raw(int a, bit [95:0] data, bit ack_class);
      send_raw_on(home(a), a, data, ack_class);
    endfunction

    function void send_raw_on(int p, int a, bit [95:0] data, bit ack_class);
      op_rec r;
      r = null;
      if (!ack_class) begin
        r = new_request(a, data[95:92], data[85:70], data[69:54], data[53:18], data[17:10]);
      end
      push_message(make_message(p, a, data, ack_class, r));
    endfunction

    function int outstanding_fills(int a);
      return fills[a].size();
    endfunction

    function bit covers(bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [15:0] fill_vmid, bit [15:0] fill_asid);
      case (op)
        OP_INV_PAGE, OP_INV_ASID, OP_EVICT: return vmid == fill_vmid && asid == fill_asid;
        OP_INV_VMID: return vmid == fill_vmid;
        OP_INV_ALL: return 1;
        default: return 0;
      endcase
    endfunction

    function void drop_installed(int a, bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [35:0] page);
      translation_table table_of_agent;
      table_of_agent = installed[a];
      table_of_agent.drop(op, vmid, asid, page);
    endfunction

    function void retire(fill_rec f);
      fill_rec kept[$];
      f.retired = 1;
      foreach (fills[f.agent].items[i]) begin
        if (fills[f.agent].items[i] != f) begin
          kept.push_back(fills[f.agent].items[i]);
        end
      end
      fills[f.agent].replace(kept);
    endfunction

    // A restart acts as an invalidate-all: every translation, install and walk goes
    function void restart(int a, int p, bit [7:0] value);
      translation_table table_of_agent;
      owed_ack kept[$];
      if (answered[a]) begin
        return;
      end
      seen_restart[a][p] = 1;
      seen_generation[a][p] = value;
      awaiting_restart[a][p] = 0;
      table_of_agent = installed[a];
      table_of_agent.clear();
      foreach (fills[a].items[i]) begin
        fill_rec f;
        f = fills[a].items[i];
        if (f.walking) begin
          f.walking = 0;
          cancels++;
        end
      end

      // Drop acknowledgments not yet sent for syncs received on this port before its restart
      foreach (acks[a].items[i]) begin
        if (acks[a].items[i].port != p) begin
          kept.push_back(acks[a].items[i]);
        end
      end
      acks[a].replace(kept);

      // Answer once all four ports have sent the restart of one generation
      for (int q = 0; q < PORTS; q++) begin
        if (!seen_restart[a][q]) begin
          return;
        end
      end
      for (int q = 0; q < PORTS; q++) begin
        if (seen_generation[a][q] != value) begin
          fail($sformatf("agent %0d: restarts of generations %0d, %0d, %0d and %0d from ports 0 to 3", a,
                         seen_generation[a][0], seen_generation[a][1], seen_generation[a][2], seen_generation[a][3]));
          return;
        end
      end
      restart_owed[a] = 1;
      owed_generation[a] = value;
      restart_ready[a] = now + restart_delay[a];
    endfunction

    // Apply one message of a hub port at an agent
    function void apply(int a, int p, bit [127:0] data);
      bit [3:0] op;
      bit [15:0] vmid;
      bit [15:0] asid;
      bit [35:0] page;
      op = data[127:124];
      vmid = data[123:108];
      asid = data[107:92];
      page = data[91:56];
      case (op)
        OP_RESTART: begin
          restart(a, p, page[7:0]);
        end
        OP_SYNC: begin
          owed_ack k;
          k = new();
          k.id = int'(data[59:56]);
          k.port = p;
          k.received = now;
          k.ready = now + random_range(ack_delay_min[a], ack_delay_max[a]);

          // Walks that an earlier eviction let run finish first; fill acknowledgments are not awaited
          foreach (fills[a].items[i]) begin
            if (fills[a].items[i].no_install && fills[a].items[i].walking) begin
              k.blockers.push_back(fills[a].items[i]);
            end
          end
          acks[a].push(k);
        end
        OP_INV_PAGE, OP_INV_ASID, OP_INV_VMID, OP_INV_ALL: begin
          fill_rec doomed[$];
          drop_installed(a, op, vmid, asid, page);
          foreach (fills[a].items[i]) begin
            if (covers(op, vmid, asid, fills[a].items[i].vmid, fills[a].items[i].asid)) begin
              doomed.push_back(fills[a].items[i]);
            end
          end

          // Cancel the install; a walk stops at once and the fill is reported again
          foreach (doomed[i]) begin
            cancels++;
            if (doomed[i].walking) begin
              doomed[i].walking = 0;
              retire(doomed[i]);
              void'(report_fill(a, doomed[i].vmid, doomed[i].asid, doomed[i].page));
            end else begin
              doomed[i].cancelled = 1;
            end
          end
        end
        OP_EVICT: begin

          // Mark the walk or the unacknowledged report: its result is used once, not installed
          drop_installed(a, op, vmid, asid, page);
          for (int i = 0; i < fills[a].size(); i++) begin
            fill_rec f;
            f = fills[a].items[i];
            if (f.vmid == vmid && f.asid == asid) begin
              f.no_install = 1;
            end
          end
        end
        default: begin
          fail($sformatf("agent %0d: unknown message %s from port %0d", a, message_text(data), p));
        end
      endcase
    endfunction

    // A multicast message leaves the mesh stop of port p
    function void deliver_inv(int p, bit [127:0] data);
      bit [55:0] targets;
      targets = data[55:0];
      for (int a = 0; a < AGENTS; a++) begin
        if (targets[a]) begin
          if (hold_delivery[a] || backlog[a].size() > 0) begin
            delivery d;
            d = new();
            d.port = p;
            d.completion = 0;
            d.data = data;
            backlog[a].push(d);
          end else begin
            apply(a, p, data);
          end
        end
      end
    endfunction

    function void deliver_cpl(int p, bit [15:0] data);
      int a;
      a = int'(data[13:8]);
      if (a >= AGENTS) begin
        fail($sformatf("port %0d: completion to agent %0d", p, a));
        return;
      end
      if (home(a) != p) begin
        fail($sformatf("port %0d: completion to agent %0d, whose home port is %0d", p, a, home(a)));
      end
      if (hold_delivery[a] || backlog[a].size() > 0) begin
        delivery d;
        d = new();
        d.port = p;
        d.completion = 1;
        d.data = {112'b0, data};
        backlog[a].push(d);
      end else begin
        complete(a, p, data);
      end
    endfunction

    // A completion reaches its agent
    function void complete(int a, int p, bit [15:0] data);
      bit [7:0] tag;
      tag = data[7:0];

      // Completions of a port before its restart are dropped
      if (awaiting_restart[a][p]) begin
        dropped_completions[a]++;
        note($sformatf("agent %0d drops a completion of kind %0d tag %02h from before the restart of port %0d",
                       a, data[15:14], tag, p));
        return;
      end
      if (data[15:14] == KIND_FILL_ACK) begin
        foreach (fills[a].items[i]) begin
          fill_rec f;
          f = fills[a].items[i];
          if (!f.walking && f.tag == tag && !f.retired) begin
            if (f.cancelled) begin
              retire(f);
              void'(report_fill(a, f.vmid, f.asid, f.page));
            end else begin
              f.walking = 1;
              f.walk_start = now;
              f.walk_end = now + random_range(walk_min, walk_max);
              walking.push_back(f);
            end
            return;
          end
        end
        return;
      end
      foreach (my_syncs[a].items[i]) begin
        sync_req s;
        s = my_syncs[a].items[i];
        if (s.tag == tag && !s.done) begin
          s.done = 1;
          s.done_cycle = now;
          syncs_done++;
          check_ownership(s);
          begin
            sync_req kept[$];
            foreach (my_syncs[a].items[j]) begin
              if (!my_syncs[a].items[j].done) begin
                kept.push_back(my_syncs[a].items[j]);
              end
            end
            my_syncs[a].replace(kept);
          end
          return;
        end
      end
      fail($sformatf("agent %0d: sync done with tag %02h that it did not request", a, tag));
    endfunction

    // No agent may hold or still install a translation that an earlier invalidation covers
    function void check_ownership(sync_req s);
      int p;
      p = s.port;
      while (port_invs[p].size() > 0 && port_invs[p].items[0].serial < s.inv_limit) begin
        inv_rec v;
        v = port_invs[p].pop();
        checks_made++;
        for (int a = 0; a < AGENTS; a++) begin
          begin
            translation_table table_of_agent;
            bit [67:0] found[$];
            table_of_agent = installed[a];
            table_of_agent.stale_keys(v.op, v.vmid, v.asid, v.page, v.cycle, found);
            foreach (found[i]) begin
              stale(s, a, found[i], table_of_agent.walk_start[found[i]], v);
            end
          end
          foreach (fills[a].items[i]) begin
            fill_rec f;
            bit hit;
            f = fills[a].items[i];
            hit = (v.op == OP_INV_PAGE) ? (f.vmid == v.vmid && f.asid == v.asid && f.page == v.page) :
                  covers(v.op, v.vmid, v.asid, f.vmid, f.asid);
            if (hit && f.walking && !f.no_install && f.walk_start <= v.cycle) begin
              fail($sformatf("ownership: sync done to agent %0d on port %0d, but agent %0d still walks vmid %04h asid %04h page %09h since cycle %0d, before the %s at cycle %0d",
                             s.agent, p, a, f.vmid, f.asid, f.page, f.walk_start, op_name(v.op), v.cycle));
            end
          end
        end
      end

      // The first sync done after a core reset: no agent keeps anything from before it
      if (!reset_checked) begin
        reset_checked = 1;
        checks_made++;
        for (int a = 0; a < AGENTS; a++) begin
          translation_table table_of_agent;
          table_of_agent = installed[a];
          foreach (table_of_agent.walk_start[key]) begin
            if (table_of_agent.walk_start[key] <= reset_cycle) begin
              fail($sformatf("ownership: first sync done after the core reset of cycle %0d, but agent %0d holds vmid %04h asid %04h page %09h walked at cycle %0d",
                             reset_cycle, a, key[67:52], key[51:36], key[35:0], table_of_agent.walk_start[key]));
            end
          end
          foreach (fills[a].items[i]) begin
            if (fills[a].items[i].walking && !fills[a].items[i].no_install && fills[a].items[i].walk_start <= reset_cycle) begin
              fail($sformatf("ownership: first sync done after the core reset of cycle %0d, but agent %0d still walks since cycle %0d",
                             reset_cycle, a, fills[a].items[i].walk_start));
            end
          end
        end
      end
    endfunction

    function void stale(sync_req s, int a, bit [67:0] key, longint walked, inv_rec v);
      fail($sformatf("ownership: sync done to agent %0d on port %0d, but agent %0d holds vmid %04h asid %04h page %09h walked at cycle %0d, before the %s of agent %0d at cycle %0d",
                     s.agent, s.port, a, key[67:52], key[51:36], key[35:0], walked, op_name(v.op), v.agent, v.cycle));
    endfunction

    // Timed agent work: held deliveries, walks, restarts and owed acknowledgments
    function void tick();
      fill_rec still[$];
      for (int a = 0; a < AGENTS; a++) begin
        while (!hold_delivery[a] && backlog[a].size() > 0) begin
          delivery d;
          d = backlog[a].pop();
          if (d.completion) begin
            complete(a, d.port, d.data[15:0]);
          end else begin
            apply(a, d.port, d.data);
          end
        end
      end

      foreach (walking[i]) begin
        fill_rec f;
        f = walking[i];
        if (!f.walking) begin
          continue;
        end
        if (now < f.walk_end) begin
          still.push_back(f);
          continue;
        end
        f.walking = 0;
        if (f.no_install) begin
          walks_used_once[f.agent]++;
        end else begin
          begin
            translation_table table_of_agent;
            table_of_agent = installed[f.agent];
            table_of_agent.add({f.vmid, f.asid, f.page}, f.walk_start, install_limit);
          end
          walks_installed[f.agent]++;
        end
        retire(f);
      end
      walking = still;

      for (int a = 0; a < AGENTS; a++) begin
        if (restart_owed[a] && now >= restart_ready[a]) begin
          restart_owed[a] = 0;
          answer_restart(a);
        end
        while (answered[a] && acks[a].size() > 0) begin
          owed_ack k;
          bit blocked;
          k = acks[a].items[0];
          blocked = 0;
          foreach (k.blockers[i]) begin
            if (!k.blockers[i].retired && k.blockers[i].walking) begin
              blocked = 1;
            end
          end
          if (blocked || now < k.ready) begin
            break;
          end
          void'(acks[a].pop());
          void'(enqueue(a, ingress_word(OP_SYNC_ACK, a, 0, 0, 0, {4'b0, k.id[3:0]}), 1, null));
        end
      end
    endfunction

    // Answer the restart, then send what waited for it and repeat what the hub did not answer
    function void answer_restart(int a);
      answered[a] = 1;
      restart_answers[a]++;
      last_answer[a] = enqueue(a, ingress_word(OP_RESTART_ACK, a, 0, 0, 0, owed_generation[a]), 1, null);
      while (deferred[a].size() > 0) begin
        push_message(deferred[a].pop());
      end
      foreach (my_syncs[a].items[i]) begin
        if (!my_syncs[a].items[i].done) begin
          resend_sync(my_syncs[a].items[i]);
        end
      end
      foreach (fills[a].items[i]) begin
        if (!fills[a].items[i].walking) begin
          send_fill(fills[a].items[i]);
        end
      end
    endfunction

    // The hub and its mesh stops were reset: every agent waits for the restarts
    function void core_reset();
      reset_cycle = now;
      reset_checked = 0;
      for (int a = 0; a < AGENTS; a++) begin
        answered[a] = 0;
        restart_owed[a] = 0;
        last_answer[a] = null;
        for (int p = 0; p < PORTS; p++) begin
          seen_restart[a][p] = 0;
          awaiting_restart[a][p] = 1;
        end
      end
    endfunction

    function bit idle();
      if (walking.size() > 0) begin
        return 0;
      end
      for (int a = 0; a < AGENTS; a++) begin
        if (fills[a].size() > 0 || acks[a].size() > 0 || restart_owed[a] || my_syncs[a].size() > 0 || !answered[a] ||
            backlog[a].size() > 0 || deferred[a].size() > 0) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit all_answered();
      for (int a = 0; a < AGENTS; a++) begin
        if (!answered[a] || restart_owed[a]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function int holders_of(bit [15:0] vmid, bit [15:0] asid);
      int count;
      count = 0;
      for (int a = 0; a < AGENTS; a++) begin
        translation_table table_of_agent;
        table_of_agent = installed[a];
        if (table_of_agent.holds(vmid, asid)) begin
          count++;
        end
      end
      return count;
    endfunction

  endclass

endpackage

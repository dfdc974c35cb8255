// Invalidation hub reference model

`timescale 1ns / 1ps

package hub_ref_pkg;

  localparam int AGENTS = 56;
  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int SETS = 128;
  localparam int WAYS = 4;
  localparam int REQUESTER_ENTRIES = 12;
  localparam int ORDER_WINDOW = 2;
  localparam bit [55:0] ALL_AGENTS = {56{1'b1}};

  // Ingress and invalidation channel operations
  localparam bit [3:0] OP_FILL        = 4'h1;
  localparam bit [3:0] OP_INV_PAGE    = 4'h2;
  localparam bit [3:0] OP_INV_ASID    = 4'h3;
  localparam bit [3:0] OP_INV_VMID    = 4'h4;
  localparam bit [3:0] OP_INV_ALL     = 4'h5;
  localparam bit [3:0] OP_SYNC        = 4'h6;
  localparam bit [3:0] OP_EVICT       = 4'h7;
  localparam bit [3:0] OP_SYNC_ACK    = 4'h8;
  localparam bit [3:0] OP_RESTART_ACK = 4'h9;
  localparam bit [3:0] OP_RESTART     = 4'hA;

  // Completion kinds
  localparam bit [1:0] KIND_FILL_ACK  = 2'd0;
  localparam bit [1:0] KIND_SYNC_DONE = 2'd1;

  // Error kinds of the INJECT register
  localparam int INJECT_PARITY = 1;
  localparam int INJECT_SINGLE = 2;
  localparam int INJECT_DOUBLE = 4;

  longint now;
  int error_count;
  int error_limit = 25;
  bit verbose;
  bit [63:0] random_state = 64'h9e3779b97f4a7c15;

  // Report a failed check
  function automatic void fail(string text);
    error_count++;
    if (error_count <= error_limit) begin
      $display("ERROR cycle %0d: %s", now, text);
    end
  endfunction

  function automatic void note(string text);
    if (verbose) begin
      $display("cycle %0d: %s", now, text);
    end
  endfunction

  // Seed and draw from the bench's own generator, so both simulators agree
  function automatic void random_seed(int unsigned seed);
    random_state = {32'h2545f491, seed} ^ 64'h9e3779b97f4a7c15;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_next() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic string op_name(bit [3:0] op);
    case (op)
      OP_FILL:        return "FILL";
      OP_INV_PAGE:    return "INV_PAGE";
      OP_INV_ASID:    return "INV_ASID";
      OP_INV_VMID:    return "INV_VMID";
      OP_INV_ALL:     return "INV_ALL";
      OP_SYNC:        return "SYNC";
      OP_EVICT:       return "EVICT";
      OP_SYNC_ACK:    return "SYNC_ACK";
      OP_RESTART_ACK: return "RESTART_ACK";
      OP_RESTART:     return "RESTART";
      default:        return $sformatf("OP%0h", op);
    endcase
  endfunction

  function automatic bit [9:0] table_index(bit [15:0] vmid, bit [15:0] asid, bit [9:0] seed);
    return asid[9:0] ^ vmid[9:0] ^ {4'b0, vmid[15:10]} ^ seed;
  endfunction

  // Build the ASID that puts a context of this VMID into a bank and set
  function automatic bit [15:0] asid_for(int bank, int set, bit [15:0] vmid, bit [5:0] high, bit [9:0] seed);
    bit [9:0] index;
    index = {set[6:0], bank[2:0]};
    return {high, index ^ vmid[9:0] ^ {4'b0, vmid[15:10]} ^ seed};
  endfunction

  function automatic bit [95:0] ingress_word(bit [3:0] op, int agent, bit [15:0] vmid,
                                             bit [15:0] asid, bit [35:0] page, bit [7:0] tag);
    bit [5:0] agent_field;
    agent_field = agent[5:0];
    return {op, agent_field, vmid, asid, page, tag, 10'b0};
  endfunction

  // Check bits of a bitmap word over data bits 56:0
  localparam bit [56:0] CHECK_MASK [6] = '{57'h155555556AAAD5B, 57'h19999999B33366D, 57'h1E1E1E1E3C3C78E,
                                           57'h1FE01FE03FC07F0, 57'h1FFFE0003FFF800, 57'h1FFFFFFFC000000};

  // Encode a bitmap word: data in bits 56:0, check bit k in bit 57 + k, even parity in bit 63
  function automatic bit [63:0] bitmap_code(bit [56:0] data);
    bit [62:0] word;
    word[56:0] = data;
    for (int k = 0; k < 6; k++) begin
      word[57 + k] = ^(data & CHECK_MASK[k]);
    end
    return {^word, word};
  endfunction

  // Bits that an injected error flips, by INJECT kind and INJECT_BIT position
  function automatic bit [63:0] bitmap_flip_of(int kind, bit [5:0] position);
    bit [5:0] next;
    next = position + 6'd1;
    case (kind)
      INJECT_SINGLE: return 64'd1 << position;
      INJECT_DOUBLE: return (64'd1 << position) | (64'd1 << next);
      default:       return 64'd0;
    endcase
  endfunction

  // Tag field bit flipped: position 0 and those above 22 take the parity bit (field bit 22),
  // position n from 1 to 22 takes tag bit n - 1
  function automatic bit [22:0] tag_flip_of(bit [5:0] position);
    if (position == 0 || position > 22) begin
      return 23'd1 << 22;
    end
    return 23'd1 << (position - 1);
  endfunction

  function automatic string message_text(bit [127:0] data);
    return $sformatf("%s vmid %04h asid %04h page %09h targets %014h", op_name(data[127:124]),
                     data[123:108], data[107:92], data[91:56], data[55:0]);
  endfunction

  // Queue wrapper; queue methods are only called on the wrapper's own member
  class list #(type T = int);
    T items[$];

    function void push(T item);
      items.push_back(item);
    endfunction

    function T pop();
      return items.pop_front();
    endfunction

    function int size();
      return items.size();
    endfunction

    function void clear();
      items.delete();
    endfunction

    function void remove(int index);
      items.delete(index);
    endfunction

    function void replace(T values[$]);
      items = values;
    endfunction
  endclass

  // A register file write as the model predicts it. Memories 0 and 1 hold the tags of
  // ways 0 and 1 or 2 and 3, memories 2 to 5 the bitmaps of ways 0 to 3. A tag write
  // gives the way's 23-bit field.
  typedef struct {
    int        bank;
    int        memory;
    int        set;
    int        way;
    bit [63:0] word;
    bit [63:0] flip;
    longint    cycle;
  } sram_write;

  // Agents added to a bank's eviction shadow by one operation
  class shadow_entry;
    int bank;
    int port;
    bit [55:0] agents;
    bit broadcast;
    bit maybe_cleared;
    longint cycle;
  endclass

  // A sync as the hub sent it, or a requester sync that was not sent
  class sync_rec;
    int id;
    int port;
    bit hub_owned;
    bit sent;
    bit [55:0] targets;
    bit [55:0] pending;
    longint sent_cycle;
    longint clear_cycle;
    bit released;
    shadow_entry covered[$];
  endclass

  // One request of a port, from the mesh stop to its last message
  class op_rec;
    int serial;
    int port;
    bit [3:0] op;
    int agent;
    bit [15:0] vmid;
    bit [15:0] asid;
    bit [35:0] page;
    bit [7:0] tag;
    longint sent_cycle;
    bit dispatched;
    bit dropped;
    string drop_reason;
    longint dispatch_cycle;
    int bank;
    int set;
    bit inv_must;
    bit inv_may;
    bit [3:0] message_op;
    bit [15:0] message_vmid;
    bit [15:0] message_asid;
    bit [35:0] message_page;
    bit [55:0] must_targets;
    bit [55:0] may_targets;
    bit [55:0] holders;
    bit [55:0] fill_bits;
    bit [55:0] shadow_bits;
    bit lookup;
    shadow_entry addition;
    bit inv_done;
    bit message_seen;
    longint message_cycle;
    bit [55:0] targets_seen;
    sync_rec sync;
    bit cpl_done;
    longint cpl_cycle;
  endclass

  class hub_ref;

    // Context table
    bit        valid    [BANKS][SETS][WAYS];
    bit [15:0] tag_vmid [BANKS][SETS][WAYS];
    bit [15:0] tag_asid [BANKS][SETS][WAYS];
    bit [55:0] agents   [BANKS][SETS][WAYS];
    bit        bcast    [BANKS][SETS][WAYS];
    bit [2:0]  plru     [BANKS][SETS];
    bit        poisoned [BANKS][SETS][WAYS];

    // Injected errors waiting in the SRAM copy
    int        inject_pending [BANKS];
    bit        tag_error      [BANKS][SETS][WAYS];
    bit [22:0] tag_flip       [BANKS][SETS][WAYS];
    bit [63:0] bitmap_flip    [BANKS][SETS][WAYS];
    longint    tag_error_cycle[BANKS][SETS][WAYS];
    int        bitmap_error   [BANKS][SETS][WAYS];
    longint    bitmap_error_cycle [BANKS][SETS][WAYS];
    int        parity_seen    [BANKS];
    int        corrected_seen [BANKS];
    int        uncorrectable_seen [BANKS];

    // Error positions, and the register file writes predicted while recording
    bit [5:0]  inject_bit     [BANKS];
    bit        predict_writes;
    sram_write predicted[$];

    // Core copies of the ring registers
    bit        filter;
    bit        mode_uncertain;
    bit [9:0]  seed;

    // Eviction shadow, as far as the ports show it
    shadow_entry shadow[$];
    list #(shadow_entry) awaiting[PORTS];

    // Per-port order
    list #(op_rec) sent[PORTS];
    list #(op_rec) order[PORTS];
    list #(op_rec) fills[PORTS];
    list #(op_rec) syncs[PORTS];
    bit [55:0] accumulated [PORTS];
    bit        restart_due [PORTS];
    sync_rec   entry[16];
    list #(sync_rec) hub_syncs[PORTS];
    list #(op_rec) dropped[PORTS];
    bit        restarted[AGENTS];
    int        serial;

    // Restart generation of the current core reset, the last one seen before it,
    // and the core resets since that one
    bit        generation_seen;
    bit [7:0]  generation;
    bit        previous_known;
    bit [7:0]  previous_generation;
    int        resets_since;
    longint    dropped_requests;

    op_rec     recent[$];

    // Statistics
    longint    lookup_messages;
    longint    target_sum;
    longint    holder_sum;
    longint    shadow_sum;
    longint    dispatched_total;
    longint    hub_sync_count [PORTS];

    function new();
      for (int p = 0; p < PORTS; p++) begin
        awaiting[p] = new();
        sent[p] = new();
        order[p] = new();
        fills[p] = new();
        syncs[p] = new();
        hub_syncs[p] = new();
        dropped[p] = new();
      end
      core_reset();
      seed = 0;
    endfunction

    // Clear all core state, as core_rst_n does
    function void core_reset();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            valid[b][s][w] = 0;
            agents[b][s][w] = 0;
            bcast[b][s][w] = 0;
            bitmap_error[b][s][w] = 0;
          end
          plru[b][s] = 0;
          for (int w = 0; w < WAYS; w++) begin
            poisoned[b][s][w] = 0;
            tag_error[b][s][w] = 0;
          end
        end
        inject_pending[b] = 0;
        inject_bit[b] = 0;
        parity_seen[b] = 0;
        corrected_seen[b] = 0;
        uncorrectable_seen[b] = 0;
      end
      shadow.delete();
      for (int p = 0; p < PORTS; p++) begin
        awaiting[p].clear();
        sent[p].clear();
        order[p].clear();
        fills[p].clear();
        syncs[p].clear();
        hub_syncs[p].clear();
        dropped[p].clear();
        accumulated[p] = 0;
        restart_due[p] = 1;
      end
      for (int i = 0; i < 16; i++) begin
        entry[i] = null;
      end
      for (int a = 0; a < AGENTS; a++) begin
        restarted[a] = 0;
      end
      filter = 0;
      mode_uncertain = 0;
      seed = 0;

      // The generation advances at the end of every core reset, and no reset clears it
      if (generation_seen) begin
        previous_known = 1;
        previous_generation = generation;
        resets_since = 0;
      end
      resets_since++;
      generation_seen = 0;
    endfunction

    // Continue the generation of a model that both resets replaced
    function void continue_generation(hub_ref previous);
      previous_known = previous.generation_seen || previous.previous_known;
      if (previous.generation_seen) begin
        previous_generation = previous.generation;
        resets_since = 1;
      end else begin
        previous_generation = previous.previous_generation;
        resets_since = previous.resets_since + 1;
      end
    endfunction

    // Clear valid and poisoned bits and return to broadcast mode, as a flush does
    function void flush();
      for (int b = 0; b < BANKS; b++) begin
        for (int s = 0; s < SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            valid[b][s][w] = 0;
            poisoned[b][s][w] = 0;
          end
        end
      end
      filter = 0;
    endfunction

    function int shadow_open();
      int count;
      count = 0;
      foreach (shadow[i]) begin
        if (!shadow[i].maybe_cleared) begin
          count++;
        end
      end
      return count;
    endfunction

    // Drop shadow entries once their epochs must have been released
    function void settle();
      shadow_entry kept[$];
      foreach (shadow[i]) begin
        if (!shadow[i].maybe_cleared) begin
          fail($sformatf("eviction shadow of bank %0d (agents %014h from port %0d, cycle %0d) was never followed by a completed sync",
                         shadow[i].bank, shadow[i].agents, shadow[i].port, shadow[i].cycle));
        end
      end
      shadow.delete();
      for (int p = 0; p < PORTS; p++) begin
        awaiting[p].clear();
      end
    endfunction

    function int bank_of(bit [15:0] vmid, bit [15:0] asid);
      bit [9:0] index;
      index = table_index(vmid, asid, seed);
      return int'(index[2:0]);
    endfunction

    function int set_of(bit [15:0] vmid, bit [15:0] asid);
      bit [9:0] index;
      index = table_index(vmid, asid, seed);
      return int'(index[9:3]);
    endfunction

    // Pseudo-LRU tree: bit 0 picks the pair, bits 1 and 2 the way in pairs 0 and 1
    function void plru_touch(int b, int s, int w);
      bit [2:0] tree;
      tree = plru[b][s];
      tree[0] = (w < 2);
      if (w < 2) begin
        tree[1] = (w == 0);
      end else begin
        tree[2] = (w == 2);
      end
      plru[b][s] = tree;
    endfunction

    // Walk from the root, turning away from a half or way that is all poisoned
    function int plru_victim(int b, int s);
      bit [2:0] tree;
      int half;
      int way;
      tree = plru[b][s];
      half = tree[0];
      if (poisoned[b][s][2 * half] && poisoned[b][s][2 * half + 1]) begin
        half = 1 - half;
      end
      way = 2 * half + (half ? tree[2] : tree[1]);
      if (poisoned[b][s][way]) begin
        way = way ^ 1;
      end
      return way;
    endfunction

    function void add_shadow(op_rec r, bit [55:0] old_agents, bit old_bcast);
      shadow_entry e;
      if (old_agents == 0 && !old_bcast) begin
        return;
      end
      e = new();
      e.bank = r.bank;
      e.port = r.port;
      e.agents = old_agents;
      e.broadcast = old_bcast;
      e.cycle = now;
      shadow.push_back(e);
      r.addition = e;
      note($sformatf("shadow of bank %0d gains %014h from port %0d", e.bank, e.agents, e.port));
    endfunction

    function void shadow_bounds(int b, output bit [55:0] must, output bit [55:0] may);
      must = 0;
      may = 0;
      foreach (shadow[i]) begin
        if (shadow[i].bank == b) begin
          if (!shadow[i].maybe_cleared) begin
            must |= shadow[i].broadcast ? ALL_AGENTS : shadow[i].agents;
          end
          may |= shadow[i].broadcast ? ALL_AGENTS : shadow[i].agents;
        end
      end
    endfunction

    function bit set_poisoned(int b, int s);
      for (int w = 0; w < WAYS; w++) begin
        if (poisoned[b][s][w]) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // Poison every valid way whose tag with bad parity comes from the SRAM
    function void detect_parity(op_rec r);
      int b;
      int s;
      b = r.bank;
      s = r.set;
      for (int w = 0; w < WAYS; w++) begin
        if (tag_error[b][s][w] && valid[b][s][w] && !poisoned[b][s][w] &&
            r.dispatch_cycle >= tag_error_cycle[b][s][w] + 4) begin
          poisoned[b][s][w] = 1;
          parity_seen[b]++;
          note($sformatf("bank %0d set %0d way %0d poisoned", b, s, w));
        end
      end
    endfunction

    // Bitmap error of the way an operation uses: 0 none, 1 corrected, 2 uncorrectable
    function int bitmap_check(op_rec r, int w);
      int b;
      int s;
      int found;
      b = r.bank;
      s = r.set;
      if (w < 0 || bitmap_error[b][s][w] == 0 || r.dispatch_cycle < bitmap_error_cycle[b][s][w] + 4) begin
        return 0;
      end
      if (bitmap_error[b][s][w] == INJECT_SINGLE) begin
        corrected_seen[b]++;
        found = 1;
      end else begin
        uncorrectable_seen[b]++;
        agents[b][s][w] = 0;
        bcast[b][s][w] = 1;
        found = 2;
      end
      bitmap_error[b][s][w] = 0;
      return found;
    endfunction

    // The next SRAM words written in a bank carry an injected error; a rewrite removes one
    function void bitmap_written(int b, int s, int w);
      if (inject_pending[b] & INJECT_SINGLE) begin
        bitmap_error[b][s][w] = INJECT_SINGLE;
        bitmap_error_cycle[b][s][w] = now;
        inject_pending[b] &= ~INJECT_SINGLE;
      end else if (inject_pending[b] & INJECT_DOUBLE) begin
        bitmap_error[b][s][w] = INJECT_DOUBLE;
        bitmap_error_cycle[b][s][w] = now;
        inject_pending[b] &= ~INJECT_DOUBLE;
      end else begin
        bitmap_error[b][s][w] = 0;
      end
      bitmap_flip[b][s][w] = bitmap_flip_of(bitmap_error[b][s][w], inject_bit[b]);
      if (predict_writes) begin
        predicted.push_back('{b, 2 + w, s, w, bitmap_word(b, s, w), bitmap_flip[b][s][w], now});
      end
    endfunction

    function void tag_written(int b, int s, int w);
      if (inject_pending[b] & INJECT_PARITY) begin
        tag_error[b][s][w] = 1;
        tag_error_cycle[b][s][w] = now;
        inject_pending[b] &= ~INJECT_PARITY;
        tag_flip[b][s][w] = tag_flip_of(inject_bit[b]);
      end else begin
        tag_error[b][s][w] = 0;
        tag_flip[b][s][w] = 0;
      end
      if (predict_writes) begin
        predicted.push_back('{b, w / 2, s, w, 64'(tag_field(b, s, w)), 64'(tag_flip[b][s][w]), now});
      end
    endfunction

    // Words as the register files must hold them after the last write of a way
    function bit [63:0] bitmap_word(int b, int s, int w);
      return bitmap_code({bcast[b][s][w], agents[b][s][w]}) ^ bitmap_flip[b][s][w];
    endfunction

    function bit [22:0] tag_field(int b, int s, int w);
      bit [21:0] tag;
      tag = {tag_vmid[b][s][w], tag_asid[b][s][w][15:10]};
      return {^tag, tag} ^ tag_flip[b][s][w];
    endfunction

    // A poisoned way never hits
    function int find_way(int b, int s, bit [15:0] vmid, bit [15:0] asid);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[b][s][w] && !poisoned[b][s][w] && tag_vmid[b][s][w] == vmid && tag_asid[b][s][w] == asid) begin
          return w;
        end
      end
      return -1;
    endfunction

    // A fill report at its bank
    function void apply_fill(op_rec r);
      int b;
      int s;
      int way;
      int victim;
      int uncorrectable;
      b = r.bank;
      s = r.set;
      r.inv_must = 0;
      r.inv_may = 0;
      detect_parity(r);
      way = find_way(b, s, r.vmid, r.asid);

      // Hit: add the agent
      if (way >= 0) begin
        void'(bitmap_check(r, way));
        if (!agents[b][s][way][r.agent] && !bcast[b][s][way]) begin
          r.fill_bits[r.agent] = 1;
        end
        agents[b][s][way][r.agent] = 1;
        plru_touch(b, s, way);
        bitmap_written(b, s, way);
        return;
      end

      // Miss: the lowest way neither valid nor poisoned, else the victim
      for (int w = 0; w < WAYS; w++) begin
        if (!valid[b][s][w] && !poisoned[b][s][w]) begin
          way = w;
          break;
        end
      end
      if (way < 0) begin
        if (poisoned[b][s][0] && poisoned[b][s][1] && poisoned[b][s][2] && poisoned[b][s][3]) begin
          note($sformatf("fill of agent %0d in bank %0d set %0d: every way poisoned", r.agent, b, s));
          return;
        end
        victim = plru_victim(b, s);
        way = victim;
        uncorrectable = bitmap_check(r, victim);
        r.message_op = OP_EVICT;
        r.message_vmid = tag_vmid[b][s][victim];
        r.message_asid = tag_asid[b][s][victim];
        r.message_page = 0;
        r.must_targets = bcast[b][s][victim] ? ALL_AGENTS : agents[b][s][victim];
        r.may_targets = set_poisoned(b, s) ? ALL_AGENTS : r.must_targets;
        r.inv_must = (r.must_targets != 0);
        r.inv_may = (r.may_targets != 0);
        add_shadow(r, agents[b][s][victim], bcast[b][s][victim]);
        r.shadow_bits = bcast[b][s][victim] ? ALL_AGENTS : agents[b][s][victim];
        note($sformatf("fill of agent %0d in bank %0d set %0d evicts way %0d (vmid %04h asid %04h)%s",
                       r.agent, b, s, victim, r.message_vmid, r.message_asid, uncorrectable == 2 ? ", uncorrectable" : ""));
      end
      r.fill_bits[r.agent] = 1;
      valid[b][s][way] = 1;
      tag_vmid[b][s][way] = r.vmid;
      tag_asid[b][s][way] = r.asid;
      agents[b][s][way] = 0;
      agents[b][s][way][r.agent] = 1;
      bcast[b][s][way] = 0;
      plru_touch(b, s, way);
      tag_written(b, s, way);
      bitmap_written(b, s, way);
    endfunction

    // An invalidation by page or by ASID at its bank
    function void apply_lookup(op_rec r);
      int b;
      int s;
      int way;
      bit error_broadcast;
      int found;
      bit [55:0] entry_agents;
      bit [55:0] shadow_must;
      bit [55:0] shadow_may;
      b = r.bank;
      s = r.set;
      detect_parity(r);
      way = find_way(b, s, r.vmid, r.asid);
      error_broadcast = set_poisoned(b, s);
      found = bitmap_check(r, way);
      if (found == 2) begin
        error_broadcast = 1;
      end

      // By page writes the word back only when it was corrected or uncorrectable
      if (found != 0 && r.op == OP_INV_PAGE) begin
        bitmap_written(b, s, way);
      end
      entry_agents = 0;
      if (way >= 0) begin
        entry_agents = bcast[b][s][way] ? ALL_AGENTS : agents[b][s][way];
      end
      shadow_bounds(b, shadow_must, shadow_may);
      r.lookup = 1;
      r.holders = entry_agents;
      r.message_op = r.op;
      r.message_vmid = r.vmid;
      r.message_asid = r.asid;
      r.message_page = r.page;
      r.must_targets = entry_agents | shadow_must;
      r.may_targets = entry_agents | shadow_may;
      if (error_broadcast || (!filter && !mode_uncertain)) begin
        r.must_targets = ALL_AGENTS;
        r.may_targets = ALL_AGENTS;
      end else if (mode_uncertain) begin
        r.may_targets = ALL_AGENTS;
      end
      r.inv_must = (r.must_targets != 0);
      r.inv_may = (r.may_targets != 0);
      if (r.op == OP_INV_ASID && way >= 0) begin
        add_shadow(r, agents[b][s][way], bcast[b][s][way]);
        r.shadow_bits = bcast[b][s][way] ? ALL_AGENTS : agents[b][s][way];
        agents[b][s][way] = 0;
        bcast[b][s][way] = 0;
        bitmap_written(b, s, way);
      end
    endfunction

    // A request leaves the mesh stop. Whether the hub must drop it is decided here,
    // as it passes the ingress port register, in the agent's own order.
    function void on_sent(int p, op_rec r);
      r.serial = serial++;
      r.port = p;
      r.sent_cycle = now;
      r.bank = bank_of(r.vmid, r.asid);
      r.set = set_of(r.vmid, r.asid);
      r.drop_reason = "";
      if (r.agent >= AGENTS) begin
        r.drop_reason = "agent above 55";
      end else if (r.agent / 14 != p) begin
        r.drop_reason = "not the agent's home port";
      end else if (!restarted[r.agent]) begin
        r.drop_reason = "sent before the agent's restart acknowledgment";
      end
      sent[p].push(r);
    endfunction

    // A request credit beyond the initial ones: the oldest request has left the buffer
    function void on_dispatch(int p);
      op_rec r;
      if (sent[p].size() == 0) begin
        fail($sformatf("port %0d: request credit returned with no request in the hub", p));
        return;
      end
      r = sent[p].pop();
      r.dispatched = 1;
      r.dispatch_cycle = now;
      dispatched_total++;
      r.bank = bank_of(r.vmid, r.asid);
      r.set = set_of(r.vmid, r.asid);

      // Requests of an unknown agent, from a foreign port or before the restart leave nothing
      if (r.drop_reason != "") begin
        r.dropped = 1;
        r.inv_done = 1;
        dropped_requests++;
        dropped[p].push(r);
        note($sformatf("port %0d drops %s of agent %0d: %s", p, op_name(r.op), r.agent, r.drop_reason));
        return;
      end
      case (r.op)
        OP_FILL: begin
          apply_fill(r);
          fills[p].push(r);
        end
        OP_INV_PAGE, OP_INV_ASID: begin
          apply_lookup(r);
        end
        OP_INV_VMID, OP_INV_ALL: begin
          r.message_op = r.op;
          r.message_vmid = r.vmid;
          r.message_asid = r.asid;
          r.message_page = r.page;
          r.must_targets = ALL_AGENTS;
          r.may_targets = ALL_AGENTS;
          r.inv_must = 1;
          r.inv_may = 1;
        end
        OP_SYNC: begin
          r.inv_may = 1;
          syncs[p].push(r);
        end
        default: begin
          r.inv_must = 0;
          r.inv_may = 0;
        end
      endcase
      order[p].push(r);
      cross_port_window(r);
      note($sformatf("port %0d dispatches %s of agent %0d vmid %04h asid %04h bank %0d set %0d must %014h may %014h",
                     p, op_name(r.op), r.agent, r.vmid, r.asid, r.bank, r.set, r.must_targets, r.may_targets));
    endfunction

    // Operations of different ports that reach one bank within a cycle or two may
    // take it in either order, so a lookup's bounds cover both
    function void cross_port_window(op_rec r);
      op_rec kept[$];
      foreach (recent[i]) begin
        if (recent[i].dispatch_cycle + ORDER_WINDOW >= now) begin
          kept.push_back(recent[i]);
        end
      end
      recent = kept;
      if (r.op != OP_FILL && r.op != OP_INV_PAGE && r.op != OP_INV_ASID) begin
        return;
      end
      foreach (recent[i]) begin
        op_rec x;
        x = recent[i];
        if (x.bank != r.bank || x.port == r.port) begin
          continue;
        end
        if (r.lookup && !(filter == 0 && !mode_uncertain)) begin
          r.must_targets &= ~(x.shadow_bits | ((x.vmid == r.vmid && x.asid == r.asid) ? x.fill_bits : 56'b0));
          r.inv_must = (r.must_targets != 0);
        end
        if (x.lookup && !(filter == 0 && !mode_uncertain) && x.may_targets != ALL_AGENTS) begin
          x.may_targets |= r.shadow_bits | ((x.vmid == r.vmid && x.asid == r.asid) ? r.fill_bits : 56'b0);
          x.inv_may = (x.may_targets != 0);
        end
      end
      recent.push_back(r);
    endfunction

    // Expected targets of a sync at the head of its port's order
    function void sync_expectation(op_rec r);
      int p;
      p = r.port;
      r.message_op = OP_SYNC;
      if (mode_uncertain) begin
        r.must_targets = accumulated[p];
        r.may_targets = ALL_AGENTS;
      end else if (!filter) begin
        r.must_targets = ALL_AGENTS;
        r.may_targets = ALL_AGENTS;
      end else begin
        r.must_targets = accumulated[p];
        r.may_targets = accumulated[p];
      end
      r.inv_must = (r.must_targets != 0);
      r.inv_may = (r.may_targets != 0);
    endfunction

    function bit targets_allowed(bit [55:0] targets, bit [55:0] must, bit [55:0] may);
      if (targets == ALL_AGENTS && may == ALL_AGENTS) begin
        return 1;
      end
      return ((targets & must) == must) && ((targets & ~may) == 0);
    endfunction

    // Resolve an operation that left no message
    function void resolve_silent(op_rec r);
      r.inv_done = 1;
      if (r.op == OP_SYNC) begin
        r.sync = new();
        r.sync.port = r.port;
        r.sync.id = -1;
        r.sync.sent = 0;
        r.sync.pending = 0;
        r.sync.clear_cycle = now;
        r.sync.sent_cycle = now;
      end
    endfunction

    function void allocate_sync(sync_rec e, int id);
      if (entry[id] != null) begin
        if (!entry[id].released && entry[id].pending != 0) begin
          fail($sformatf("sync identifier %0d reused while its sync still waits for agents %014h",
                         id, entry[id].pending));
        end
        entry[id].released = 1;
      end
      entry[id] = e;
    endfunction

    // Cover the shadow entries of a port's earlier messages with this sync
    function void cover_shadow(int p, sync_rec e);
      foreach (awaiting[p].items[i]) begin
        e.covered.push_back(awaiting[p].items[i]);
      end
      awaiting[p].clear();
      if (e.pending == 0) begin
        foreach (e.covered[i]) begin
          e.covered[i].maybe_cleared = 1;
        end
      end
    endfunction

    // An invalidation channel message from the hub
    function void on_inv(int p, bit [127:0] data);
      bit [3:0] op;
      bit [15:0] vmid;
      bit [15:0] asid;
      bit [35:0] page;
      bit [55:0] targets;
      int id;
      op = data[127:124];
      vmid = data[123:108];
      asid = data[107:92];
      page = data[91:56];
      targets = data[55:0];
      note($sformatf("port %0d sends %s", p, message_text(data)));

      // Restart comes first after a core reset, with one generation on all four ports
      if (restart_due[p]) begin
        if (op != OP_RESTART || vmid != 0 || asid != 0 || page[35:8] != 0 || targets != ALL_AGENTS) begin
          fail($sformatf("port %0d: first message after core reset must be RESTART to all agents, got %s",
                         p, message_text(data)));
        end
        restart_due[p] = 0;
        if (op == OP_RESTART) begin
          restart_generation(p, page[7:0]);
          return;
        end
      end else if (op == OP_RESTART) begin
        fail($sformatf("port %0d: RESTART outside a core reset", p));
        return;
      end

      if (targets == 0) begin
        fail($sformatf("port %0d: message with no targets: %s", p, message_text(data)));
      end

      // Hub-owned sync
      if (op == OP_SYNC && page[3:0] >= REQUESTER_ENTRIES) begin
        accept_hub_sync(p, data);
        return;
      end

      // Walk the port's order to the operation that sent it
      while (order[p].size() > 0) begin
        op_rec r;
        r = order[p].items[0];
        if (r.op == OP_SYNC) begin
          sync_expectation(r);
        end
        if (message_matches(r, op, vmid, asid, page)) begin
          void'(order[p].pop());
          accept(p, r, data);
          return;
        end
        if (!r.inv_may && r.op == op && r.vmid == vmid && r.asid == asid && r.page == page) begin
          fail($sformatf("port %0d: %s of agent %0d (bank %0d set %0d) sent to %014h, but it has no targets",
                         p, op_name(op), r.agent, r.bank, r.set, targets));
          void'(order[p].pop());
          resolve_silent(r);
          return;
        end
        if (r.inv_must) begin
          fail($sformatf("port %0d: expected %s of agent %0d (vmid %04h asid %04h) targets %014h first, got %s",
                         p, op_name(r.inv_must && r.op == OP_FILL ? OP_EVICT : r.op), r.agent, r.vmid, r.asid,
                         r.must_targets, message_text(data)));
          void'(order[p].pop());
          resolve_silent(r);
          return;
        end
        void'(order[p].pop());
        resolve_silent(r);
      end
      foreach (dropped[p].items[i]) begin
        op_rec x;
        x = dropped[p].items[i];
        if ((op == OP_SYNC && x.op == OP_SYNC) || (op == OP_EVICT && x.op == OP_FILL) ||
            (op == x.op && vmid == x.vmid && asid == x.asid)) begin
          fail($sformatf("port %0d: %s of agent %0d was answered with %s, but must be dropped (%s)",
                         p, op_name(x.op), x.agent, message_text(data), x.drop_reason));
          return;
        end
      end
      fail($sformatf("port %0d: message that no earlier request explains: %s", p, message_text(data)));
    endfunction

    // A completion for a request that the hub had to drop
    function bit dropped_answer(int p, bit [3:0] op, int agent, bit [7:0] tag);
      foreach (dropped[p].items[i]) begin
        op_rec x;
        x = dropped[p].items[i];
        if (x.op == op && x.agent == agent && x.tag == tag) begin
          fail($sformatf("port %0d: %s of agent %0d tag %02h was answered, but must be dropped (%s)",
                         p, op_name(op), agent, tag, x.drop_reason));
          dropped[p].remove(i);
          return 1;
        end
      end
      return 0;
    endfunction

    function void restart_generation(int p, bit [7:0] value);
      if (generation_seen) begin
        if (value != generation) begin
          fail($sformatf("port %0d: restart of generation %0d, another port sent generation %0d", p, value, generation));
        end
        return;
      end
      generation_seen = 1;
      generation = value;
      $display("cycle %0d: restart generation %0d", now, value);
      if (previous_known && value != previous_generation + 8'(resets_since)) begin
        fail($sformatf("port %0d: restart of generation %0d after generation %0d, expected %0d",
                       p, value, previous_generation, previous_generation + 8'(resets_since)));
      end
    endfunction

    function bit message_matches(op_rec r, bit [3:0] op, bit [15:0] vmid, bit [15:0] asid, bit [35:0] page);
      if (!r.inv_may) begin
        return 0;
      end
      if (r.op == OP_SYNC) begin
        return op == OP_SYNC;
      end
      return op == r.message_op && vmid == r.message_vmid && asid == r.message_asid && page == r.message_page;
    endfunction

    function void accept(int p, op_rec r, bit [127:0] data);
      bit [55:0] targets;
      int id;
      targets = data[55:0];
      r.inv_done = 1;
      r.message_seen = 1;
      r.message_cycle = now;
      r.targets_seen = targets;
      if (r.op == OP_SYNC) begin
        id = int'(data[59:56]);
        if (data[123:60] != 0) begin
          fail($sformatf("port %0d: sync with fields other than its identifier: %s", p, message_text(data)));
        end
        if (!targets_allowed(targets, r.must_targets, r.may_targets)) begin
          fail($sformatf("port %0d: sync of agent %0d targets %014h, accumulated targets are %014h (filter %0d)",
                         p, r.agent, targets, accumulated[p], filter));
        end
        r.sync = new();
        r.sync.id = id;
        r.sync.port = p;
        r.sync.sent = 1;
        r.sync.targets = targets;
        r.sync.pending = targets;
        r.sync.sent_cycle = now;
        allocate_sync(r.sync, id);
        accumulated[p] = 0;
        cover_shadow(p, r.sync);
        return;
      end
      if (!targets_allowed(targets, r.must_targets, r.may_targets)) begin
        fail($sformatf("port %0d: %s of agent %0d (vmid %04h asid %04h, bank %0d set %0d) targets %014h, expected at least %014h and at most %014h",
                       p, op_name(data[127:124]), r.agent, r.vmid, r.asid, r.bank, r.set, targets,
                       r.must_targets, r.may_targets));
      end
      accumulated[p] |= targets;
      if (r.lookup) begin
        lookup_messages++;
        target_sum += $countones(targets);
        holder_sum += $countones(r.holders);
      end
      if (r.addition != null) begin
        awaiting[p].push(r.addition);
      end
    endfunction

    function void accept_hub_sync(int p, bit [127:0] data);
      sync_rec e;
      bit [55:0] targets;
      bit [55:0] expected;
      int id;
      targets = data[55:0];
      id = int'(data[59:56]);
      if (id != 12 + p) begin
        fail($sformatf("port %0d: hub sync with identifier %0d, expected %0d", p, id, 12 + p));
      end
      if (data[123:60] != 0) begin
        fail($sformatf("port %0d: hub sync with fields other than its identifier: %s", p, message_text(data)));
      end
      expected = (!filter && !mode_uncertain) ? ALL_AGENTS : accumulated[p];
      if (targets != expected && !(mode_uncertain && targets == ALL_AGENTS)) begin
        fail($sformatf("port %0d: hub sync targets %014h, accumulated targets are %014h", p, targets, accumulated[p]));
      end
      if (hub_syncs[p].size() > 0) begin
        sync_rec previous;
        previous = hub_syncs[p].items[hub_syncs[p].size() - 1];
        if (previous.pending != 0) begin
          fail($sformatf("port %0d: second hub sync while the previous one waits for %014h", p, previous.pending));
        end
      end
      e = new();
      e.id = id;
      e.port = p;
      e.hub_owned = 1;
      e.sent = 1;
      e.targets = targets;
      e.pending = targets;
      e.sent_cycle = now;
      hub_syncs[p].push(e);
      hub_sync_count[p]++;
      allocate_sync(e, id);
      accumulated[p] = 0;
      cover_shadow(p, e);
    endfunction

    // A sync acknowledgment reaches the hub on port p
    function void on_ack(int agent, int id, int p);
      sync_rec e;
      if (agent >= AGENTS || agent / 14 != p || !restarted[agent]) begin
        return;
      end
      if (id > 15) begin
        return;
      end
      e = entry[id];
      if (e == null) begin
        return;
      end
      if (e.released || !e.pending[agent]) begin
        return;
      end
      e.pending[agent] = 0;
      if (e.pending == 0) begin
        e.clear_cycle = now;
        foreach (e.covered[i]) begin
          e.covered[i].maybe_cleared = 1;
          note($sformatf("shadow of bank %0d may release %014h (sync %0d of port %0d complete)",
                         e.covered[i].bank, e.covered[i].agents, e.id, e.port));
        end
      end
    endfunction

    // Only a restart acknowledgment of the current generation counts
    function void on_restart_ack(int agent, bit [7:0] value, int p);
      if (agent >= AGENTS || agent / 14 != p) begin
        return;
      end
      if (!generation_seen || value != generation) begin
        note($sformatf("restart acknowledgment of agent %0d with generation %0d is stale", agent, value));
        return;
      end
      restarted[agent] = 1;
    endfunction

    // A completion channel message from the hub
    function void on_cpl(int p, bit [15:0] data);
      bit [1:0] kind;
      int agent;
      bit [7:0] tag;
      op_rec r;
      kind = data[15:14];
      agent = int'(data[13:8]);
      tag = data[7:0];
      note($sformatf("port %0d completes kind %0d agent %0d tag %02h", p, kind, agent, tag));
      if (dropped_answer(p, kind == KIND_FILL_ACK ? OP_FILL : OP_SYNC, agent, tag)) begin
        return;
      end
      if (kind == KIND_FILL_ACK) begin
        if (fills[p].size() == 0) begin
          fail($sformatf("port %0d: fill acknowledgment to agent %0d tag %02h with no fill outstanding", p, agent, tag));
          return;
        end
        r = fills[p].pop();
        if (r.agent != agent || r.tag != tag) begin
          fail($sformatf("port %0d: fill acknowledgment to agent %0d tag %02h, expected agent %0d tag %02h",
                         p, agent, tag, r.agent, r.tag));
        end
        r.cpl_done = 1;
        r.cpl_cycle = now;
        return;
      end
      if (kind != KIND_SYNC_DONE) begin
        fail($sformatf("port %0d: completion of unused kind %0d", p, kind));
        return;
      end
      if (syncs[p].size() == 0) begin
        fail($sformatf("port %0d: sync done to agent %0d tag %02h with no sync outstanding", p, agent, tag));
        return;
      end
      r = syncs[p].pop();
      if (r.agent != agent || r.tag != tag) begin
        fail($sformatf("port %0d: sync done to agent %0d tag %02h, expected agent %0d tag %02h",
                       p, agent, tag, r.agent, r.tag));
      end
      r.cpl_done = 1;
      r.cpl_cycle = now;

      // A sync that completes unsent leaves nothing for the operations before it
      if (!r.inv_done) begin
        while (order[p].size() > 0) begin
          op_rec head;
          head = order[p].items[0];
          if (head.op == OP_SYNC) begin
            sync_expectation(head);
          end
          if (head.inv_must) begin
            fail($sformatf("port %0d: sync done to agent %0d before the %s of agent %0d that precedes it",
                           p, agent, op_name(head.op), head.agent));
          end
          void'(order[p].pop());
          resolve_silent(head);
          if (head == r) begin
            break;
          end
        end
      end
      if (r.sync == null) begin
        return;
      end
      if (r.sync.pending != 0) begin
        fail($sformatf("port %0d: sync done to agent %0d while agents %014h have not acknowledged",
                       p, agent, r.sync.pending));
      end
      foreach (hub_syncs[p].items[i]) begin
        if (hub_syncs[p].items[i].sent_cycle < r.sync.sent_cycle && hub_syncs[p].items[i].pending != 0) begin
          fail($sformatf("port %0d: sync done to agent %0d before the earlier hub sync completed (waits for %014h)",
                         p, agent, hub_syncs[p].items[i].pending));
        end
      end
      while (hub_syncs[p].size() > 0) begin
        if (hub_syncs[p].items[0].pending != 0 || hub_syncs[p].items[0].sent_cycle >= r.sync.sent_cycle) begin
          break;
        end
        void'(hub_syncs[p].pop());
      end
      if (r.sync.sent) begin
        r.sync.released = 1;
      end
    endfunction

    // Operations still waiting for a message that must come
    function int unresolved();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++) begin
        count += sent[p].size() + fills[p].size() + syncs[p].size();
        foreach (order[p].items[i]) begin
          if (order[p].items[i].inv_must || order[p].items[i].op == OP_SYNC) begin
            count++;
          end
        end
        if (restart_due[p]) begin
          count++;
        end
      end
      return count;
    endfunction

    // The oldest operation that still waits, for the watchdog
    function string waiting_text();
      for (int p = 0; p < PORTS; p++) begin
        if (restart_due[p]) begin
          return $sformatf("port %0d owes its RESTART", p);
        end
        if (sent[p].size() > 0) begin
          return $sformatf("port %0d holds %s of agent %0d in its request buffer", p, op_name(sent[p].items[0].op),
                           sent[p].items[0].agent);
        end
        foreach (order[p].items[i]) begin
          if (order[p].items[i].inv_must) begin
            return $sformatf("port %0d owes the message of %s of agent %0d to %014h", p, op_name(order[p].items[i].op),
                             order[p].items[i].agent, order[p].items[i].must_targets);
          end
        end
        if (fills[p].size() > 0) begin
          return $sformatf("port %0d owes the fill acknowledgment of agent %0d tag %02h", p, fills[p].items[0].agent,
                           fills[p].items[0].tag);
        end
        if (syncs[p].size() > 0) begin
          return $sformatf("port %0d owes the sync done of agent %0d tag %02h", p, syncs[p].items[0].agent,
                           syncs[p].items[0].tag);
        end
      end
      return "nothing";
    endfunction

    // End of run: everything must have been answered
    function void finish();
      for (int p = 0; p < PORTS; p++) begin
        if (restart_due[p]) begin
          fail($sformatf("port %0d: no RESTART after the core reset", p));
        end
        if (sent[p].size() != 0) begin
          fail($sformatf("port %0d: %0d requests never left the request buffer", p, sent[p].size()));
        end
        while (order[p].size() > 0) begin
          op_rec r;
          r = order[p].pop();
          if (r.op == OP_SYNC) begin
            sync_expectation(r);
          end
          if (r.inv_must) begin
            fail($sformatf("port %0d: %s of agent %0d (vmid %04h asid %04h) never sent its message (targets %014h)",
                           p, op_name(r.op), r.agent, r.vmid, r.asid, r.must_targets));
          end
        end
        if (fills[p].size() != 0) begin
          fail($sformatf("port %0d: %0d fills never acknowledged, first of agent %0d tag %02h",
                         p, fills[p].size(), fills[p].items[0].agent, fills[p].items[0].tag));
        end
        if (syncs[p].size() != 0) begin
          fail($sformatf("port %0d: %0d syncs never done, first of agent %0d tag %02h",
                         p, syncs[p].size(), syncs[p].items[0].agent, syncs[p].items[0].tag));
        end
      end
    endfunction

  endclass

endpackage

// Bank reference model

package bank_ref_pkg;

  localparam int SETS = 128;
  localparam int WAYS = 4;

  localparam bit [2:0] FILL = 3'd0;
  localparam bit [2:0] INV_PAGE = 3'd1;
  localparam bit [2:0] INV_ASID = 3'd2;
  localparam bit [2:0] SWITCH = 3'd3;
  localparam bit [2:0] CLEAR = 3'd4;
  localparam bit [2:0] FLUSH = 3'd5;

  localparam int INJECT_TAG = 1;
  localparam int INJECT_SINGLE = 2;
  localparam int INJECT_DOUBLE = 4;

  // Error left in a register file word
  localparam int CLEAN = 0;
  localparam int SINGLE = 1;
  localparam int DOUBLE = 2;

  // Expected response, and whether the operation gives one
  typedef struct {
    bit        due;
    bit [95:0] word;
  } response;

  class bank_ref;

    bit [2:0]  bank_id;

    // Table state
    bit        valid    [SETS][WAYS];
    bit        poisoned [SETS][WAYS];
    bit [21:0] tag      [SETS][WAYS];
    bit [55:0] agents   [SETS][WAYS];
    bit        bcast    [SETS][WAYS];
    bit [2:0]  plru     [SETS];
    bit [56:0] shadow   [2];
    bit        epoch;

    // Register file copies that differ from the table, and when each way was last written
    int        bitmap_error [SETS][WAYS];
    bit        tag_error    [SETS][WAYS];
    longint    bitmap_cycle [SETS][WAYS];
    longint    tag_cycle    [SETS][WAYS];

    // Core copies of INJECT and INJECT_BIT
    int        inject;
    bit [5:0]  inject_bit;

    // Events seen, for the run's summary
    int        hits;
    int        evictions;
    int        errors;
    int        poisonings;
    int        corrections;
    int        uncorrectables;

    function new(bit [2:0] id);
      bank_id = id;
      core_reset();
    endfunction

    // Clear core state
    function void core_reset();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 0;
          poisoned[s][w] = 0;
          bitmap_error[s][w] = CLEAN;
          tag_error[s][w] = 0;
          bitmap_cycle[s][w] = -100;
          tag_cycle[s][w] = -100;
        end
        plru[s] = 0;
      end
      shadow[0] = 0;
      shadow[1] = 0;
      epoch = 0;
      inject = 0;
      inject_bit = 0;
    endfunction

    // Root bit 1 points at ways 2 and 3, each half's bit 1 at its odd way
    function void plru_touch(int s, int w);
      plru[s][0] = (w < 2);
      if (w < 2) begin
        plru[s][1] = (w == 0);
      end else begin
        plru[s][2] = (w == 2);
      end
    endfunction

    function int plru_victim(int s);
      int half;
      int way;
      half = plru[s][0];
      if (poisoned[s][2 * half] && poisoned[s][2 * half + 1]) begin
        half = 1 - half;
      end
      way = 2 * half + (half ? plru[s][2] : plru[s][1]);
      if (poisoned[s][way]) begin
        way = way ^ 1;
      end
      return way;
    endfunction

    // Poison valid ways whose tag with bad parity comes from the register file
    function void detect_parity(int s, longint cycle);
      for (int w = 0; w < WAYS; w++) begin
        if (tag_error[s][w] && valid[s][w] && !poisoned[s][w] && cycle >= tag_cycle[s][w] + 4) begin
          poisoned[s][w] = 1;
          poisonings++;
        end
      end
    endfunction

    function bit any_poisoned(int s);
      return poisoned[s][0] || poisoned[s][1] || poisoned[s][2] || poisoned[s][3];
    endfunction

    function int find_way(int s, bit [21:0] context_tag);
      for (int w = 0; w < WAYS; w++) begin
        if (valid[s][w] && !poisoned[s][w] && tag[s][w] == context_tag) begin
          return w;
        end
      end
      return -1;
    endfunction

    // Read the bitmap of a used way; an uncorrectable word stands for a broadcast
    function int bitmap_read(int s, int w, longint cycle);
      int found;
      if (cycle < bitmap_cycle[s][w] + 4) begin
        return CLEAN;
      end
      found = bitmap_error[s][w];
      if (found == SINGLE) begin
        corrections++;
      end else if (found == DOUBLE) begin
        uncorrectables++;
        agents[s][w] = 0;
        bcast[s][w] = 1;
      end
      return found;
    endfunction

    // Bitmap and tag writes take the pending injected errors in order
    function void bitmap_write(int s, int w, longint cycle);
      bitmap_cycle[s][w] = cycle;
      bitmap_error[s][w] = CLEAN;
      if (inject & INJECT_SINGLE) begin
        inject &= ~INJECT_SINGLE;
        bitmap_error[s][w] = SINGLE;
      end else if (inject & INJECT_DOUBLE) begin
        inject &= ~INJECT_DOUBLE;
        bitmap_error[s][w] = DOUBLE;
      end
    endfunction

    function void tag_write(int s, int w, longint cycle);
      tag_cycle[s][w] = cycle;
      tag_error[s][w] = 0;
      if (inject & INJECT_TAG) begin
        inject &= ~INJECT_TAG;
        tag_error[s][w] = 1;
      end
    endfunction

    function bit [56:0] entry_targets(int s, int w);
      return {bcast[s][w], agents[s][w]};
    endfunction

    // Apply one request taken in the given cycle
    function response apply(bit [47:0] request, longint cycle);
      response result;
      bit [2:0]  op;
      bit [5:0]  agent;
      bit [15:0] vmid;
      bit [15:0] asid;
      int        s;
      int        way;
      int        found;
      bit [2:0]  kind;
      bit        shadow_flag;
      bit        error;
      bit        hit;
      bit [56:0] targets;
      bit [15:0] vmid_field;
      bit [15:0] asid_field;

      op = request[47:45];
      agent = request[44:39];
      vmid = request[38:23];
      asid = request[22:7];
      s = request[6:0];
      result.due = 0;
      result.word = 0;
      if (op > FLUSH) begin
        return result;
      end

      kind = 0;
      shadow_flag = 0;
      error = 0;
      hit = 0;
      targets = 0;
      vmid_field = vmid;
      asid_field = asid;

      case (op)
        FILL: begin
          kind = 1;
          detect_parity(s, cycle);
          way = find_way(s, {vmid, asid[15:10]});
          if (way >= 0) begin
            hit = 1;
            hits++;
            void'(bitmap_read(s, way, cycle));
            if (agent < 56) begin
              agents[s][way][agent] = 1;
            end
            plru_touch(s, way);
            bitmap_write(s, way, cycle);
          end else begin
            for (int w = 0; w < WAYS; w++) begin
              if (!valid[s][w] && !poisoned[s][w]) begin
                way = w;
                break;
              end
            end
            if (way < 0 && poisoned[s][0] && poisoned[s][1] && poisoned[s][2] && poisoned[s][3]) begin
              error = 1;
              errors++;
            end else begin
              if (way < 0) begin
                way = plru_victim(s);
                found = bitmap_read(s, way, cycle);
                kind = 2;
                evictions++;
                targets = entry_targets(s, way);
                error = (found == DOUBLE);
                shadow_flag = (targets != 0);
                shadow[epoch] |= targets;
                vmid_field = tag[s][way][21:6];
                asid_field = {tag[s][way][5:0], 7'(s), bank_id};
              end
              valid[s][way] = 1;
              tag[s][way] = {vmid, asid[15:10]};
              agents[s][way] = 0;
              bcast[s][way] = 0;
              if (agent < 56) begin
                agents[s][way][agent] = 1;
              end
              plru_touch(s, way);
              tag_write(s, way, cycle);
              bitmap_write(s, way, cycle);
            end
          end
        end

        INV_PAGE, INV_ASID: begin
          kind = 3;
          detect_parity(s, cycle);
          way = find_way(s, {vmid, asid[15:10]});
          error = any_poisoned(s);
          targets = shadow[0] | shadow[1];
          if (way >= 0) begin
            hit = 1;
            hits++;
            found = bitmap_read(s, way, cycle);
            error |= (found == DOUBLE);
            targets |= entry_targets(s, way);
            if (op == INV_ASID) begin
              shadow_flag = (entry_targets(s, way) != 0);
              shadow[epoch] |= entry_targets(s, way);
              agents[s][way] = 0;
              bcast[s][way] = 0;
              bitmap_write(s, way, cycle);
            end else if (found != CLEAN) begin
              bitmap_write(s, way, cycle);
            end
          end
          if (error) begin
            errors++;
          end
        end

        SWITCH: begin
          kind = 4;
        end

        CLEAR: begin
          kind = 5;
        end

        FLUSH: begin
          kind = 6;
        end

        default: begin
        end
      endcase

      if (error) begin
        targets[56] = 1;
      end
      result.due = 1;
      result.word[95:93] = kind;
      result.word[92] = shadow_flag;
      result.word[91] = epoch;
      result.word[90] = error;
      result.word[89] = hit;
      result.word[88:73] = vmid_field;
      result.word[72:57] = asid_field;
      result.word[56:1] = targets[56] ? {56{1'b1}} : targets[55:0];
      result.word[0] = targets[56];

      // Epoch and flush take effect after the response is formed
      if (op == SWITCH) begin
        epoch = !epoch;
      end else if (op == CLEAR) begin
        shadow[agent[0]] = 0;
      end else if (op == FLUSH) begin
        for (int t = 0; t < SETS; t++) begin
          for (int w = 0; w < WAYS; w++) begin
            valid[t][w] = 0;
            poisoned[t][w] = 0;
          end
        end
      end
      return result;
    endfunction

  endclass

endpackage

diff -uN a/models/fakeregfile_128x64.v b/models/fakeregfile_128x64.v
--- a/models/fakeregfile_128x64.v
+++ b/models/fakeregfile_128x64.v
@@ -1,5 +1,27 @@
 // Register file macro, simulation model
 
+// Write records for a testbench
+// A testbench may not reach into the design, so the model hands each write out
+// through this package while recording is on. The path is the instance's %m.
+package fakeregfile_record_pkg;
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  typedef struct {
+    string     path;
+    bit [6:0]  address;
+    bit [63:0] data;
+    bit [63:0] mask;
+    bit [63:0] word;
+    realtime   time_ns;
+  } write_record;
+
+  bit          recording = 1'b0;
+  write_record writes[$];
+
+endpackage
+
 module fakeregfile_128x64 (
   input  wire        rclk,
   input  wire        ren_in,
@@ -12,7 +34,11 @@
   input  wire [63:0] wmask_in
 );
 
+  timeunit 1ns;
+  timeprecision 1ps;
+
   reg [63:0] memory [0:127];
+  fakeregfile_record_pkg::write_record record;
 
   // Read the array as it stood before this edge's write
   always @(posedge rclk) begin
@@ -28,4 +54,17 @@
     end
   end
 
+  // Record the write and the word that it leaves
+  always @(posedge wclk) begin
+    if (wen_in && fakeregfile_record_pkg::recording) begin
+      record.path = $sformatf("%m");
+      record.address = waddr_in;
+      record.data = wdata_in;
+      record.mask = wmask_in;
+      record.word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+      record.time_ns = $realtime;
+      fakeregfile_record_pkg::writes.push_back(record);
+    end
+  end
+
 endmodule
diff -uN a/tb/hub_ref.sv b/tb/hub_ref.sv
--- a/tb/hub_ref.sv
+++ b/tb/hub_ref.sv
@@ -114,6 +114,40 @@
     return {op, agent_field, vmid, asid, page, tag, 10'b0};
   endfunction
 
+  // Check bits of a bitmap word over data bits 56:0
+  localparam bit [56:0] CHECK_MASK [6] = '{57'h155555556AAAD5B, 57'h19999999B33366D, 57'h1E1E1E1E3C3C78E,
+                                           57'h1FE01FE03FC07F0, 57'h1FFFE0003FFF800, 57'h1FFFFFFFC000000};
+
+  // Encode a bitmap word: data in bits 56:0, check bit k in bit 57 + k, even parity in bit 63
+  function automatic bit [63:0] bitmap_code(bit [56:0] data);
+    bit [62:0] word;
+    word[56:0] = data;
+    for (int k = 0; k < 6; k++) begin
+      word[57 + k] = ^(data & CHECK_MASK[k]);
+    end
+    return {^word, word};
+  endfunction
+
+  // Bits that an injected error flips, by INJECT kind and INJECT_BIT position
+  function automatic bit [63:0] bitmap_flip_of(int kind, bit [5:0] position);
+    bit [5:0] next;
+    next = position + 6'd1;
+    case (kind)
+      INJECT_SINGLE: return 64'd1 << position;
+      INJECT_DOUBLE: return (64'd1 << position) | (64'd1 << next);
+      default:       return 64'd0;
+    endcase
+  endfunction
+
+  // Tag field bit flipped: position 0 and those above 22 take the parity bit (field bit 22),
+  // position n from 1 to 22 takes tag bit n - 1
+  function automatic bit [22:0] tag_flip_of(bit [5:0] position);
+    if (position == 0 || position > 22) begin
+      return 23'd1 << 22;
+    end
+    return 23'd1 << (position - 1);
+  endfunction
+
   function automatic string message_text(bit [127:0] data);
     return $sformatf("%s vmid %04h asid %04h page %09h targets %014h", op_name(data[127:124]),
                      data[123:108], data[107:92], data[91:56], data[55:0]);
@@ -148,6 +182,19 @@
     endfunction
   endclass
 
+  // A register file write as the model predicts it. Memories 0 and 1 hold the tags of
+  // ways 0 and 1 or 2 and 3, memories 2 to 5 the bitmaps of ways 0 to 3. A tag write
+  // gives the way's 23-bit field.
+  typedef struct {
+    int        bank;
+    int        memory;
+    int        set;
+    int        way;
+    bit [63:0] word;
+    bit [63:0] flip;
+    longint    cycle;
+  } sram_write;
+
   // Agents added to a bank's eviction shadow by one operation
   class shadow_entry;
     int bank;
@@ -225,6 +272,8 @@
     // Injected errors waiting in the SRAM copy
     int        inject_pending [BANKS];
     bit        tag_error      [BANKS][SETS][WAYS];
+    bit [22:0] tag_flip       [BANKS][SETS][WAYS];
+    bit [63:0] bitmap_flip    [BANKS][SETS][WAYS];
     longint    tag_error_cycle[BANKS][SETS][WAYS];
     int        bitmap_error   [BANKS][SETS][WAYS];
     longint    bitmap_error_cycle [BANKS][SETS][WAYS];
@@ -232,6 +281,11 @@
     int        corrected_seen [BANKS];
     int        uncorrectable_seen [BANKS];
 
+    // Error positions, and the register file writes predicted while recording
+    bit [5:0]  inject_bit     [BANKS];
+    bit        predict_writes;
+    sram_write predicted[$];
+
     // Core copies of the ring registers
     bit        filter;
     bit        mode_uncertain;
@@ -303,6 +357,7 @@
           end
         end
         inject_pending[b] = 0;
+        inject_bit[b] = 0;
         parity_seen[b] = 0;
         corrected_seen[b] = 0;
         uncorrectable_seen[b] = 0;
@@ -512,6 +567,10 @@
       end else begin
         bitmap_error[b][s][w] = 0;
       end
+      bitmap_flip[b][s][w] = bitmap_flip_of(bitmap_error[b][s][w], inject_bit[b]);
+      if (predict_writes) begin
+        predicted.push_back('{b, 2 + w, s, w, bitmap_word(b, s, w), bitmap_flip[b][s][w], now});
+      end
     endfunction
 
     function void tag_written(int b, int s, int w);
@@ -519,9 +578,25 @@
         tag_error[b][s][w] = 1;
         tag_error_cycle[b][s][w] = now;
         inject_pending[b] &= ~INJECT_PARITY;
+        tag_flip[b][s][w] = tag_flip_of(inject_bit[b]);
       end else begin
         tag_error[b][s][w] = 0;
+        tag_flip[b][s][w] = 0;
       end
+      if (predict_writes) begin
+        predicted.push_back('{b, w / 2, s, w, 64'(tag_field(b, s, w)), 64'(tag_flip[b][s][w]), now});
+      end
+    endfunction
+
+    // Words as the register files must hold them after the last write of a way
+    function bit [63:0] bitmap_word(int b, int s, int w);
+      return bitmap_code({bcast[b][s][w], agents[b][s][w]}) ^ bitmap_flip[b][s][w];
+    endfunction
+
+    function bit [22:0] tag_field(int b, int s, int w);
+      bit [21:0] tag;
+      tag = {tag_vmid[b][s][w], tag_asid[b][s][w][15:10]};
+      return {^tag, tag} ^ tag_flip[b][s][w];
     endfunction
 
     // A poisoned way never hits
diff -uN a/tb/hub_tb.f b/tb/hub_tb.f
--- a/tb/hub_tb.f
+++ b/tb/hub_tb.f
@@ -18,6 +18,7 @@
 rtl/bank/bank_ecc_check.v
 rtl/bank/bank_ecc_correct.v
 rtl/bank/bank_ecc_encode.v
+rtl/bank/bank_inject.v
 rtl/bank/bank_input.v
 rtl/bank/bank_registers.v
 rtl/bank/bank_state.v
diff -uN a/tb/hub_tb.sv b/tb/hub_tb.sv
--- a/tb/hub_tb.sv
+++ b/tb/hub_tb.sv
@@ -96,9 +96,11 @@
   mesh_model  mesh;
   agent_pool  pool;
   string      test_name;
+  string      test_list;
   int         seed_value;
   longint     cycle;
   longint     cycle_limit;
+  longint     test_start_cycle;
   longint     reset_assert_cycle;
   longint     rest_cycle;
   event       step_done;
@@ -183,8 +185,8 @@
     end
 
     // Watchdogs
-    if (cycle > cycle_limit) begin
-      fail($sformatf("watchdog: run still going at cycle %0d", cycle));
+    if (cycle - test_start_cycle > cycle_limit) begin
+      fail($sformatf("watchdog: %s still going at cycle %0d", test_name, cycle));
       end_run();
     end
     if (model.unresolved() == 0) begin
@@ -2530,6 +2532,7 @@
   burst_entry_t burst[$];
   bit [7:0]     top_value [7];
   bit [7:0]     bank_value [BANKS][6];
+  bit [7:0]     inject_bit_value [BANKS];
 
   function automatic void burst_write(int node, bit [7:0] address, bit [7:0] data);
     burst.push_back({4'b1000, 4'(node), address, data, 8'h00});
@@ -2555,6 +2558,7 @@
         for (int address = 0; address < 6; address++) begin
           burst_read(1 + k, 8'(address), bank_value[k][address]);
         end
+        burst_read(1 + k, 8'h07, inject_bit_value[k]);
         if (unused) begin
           burst_read(1 + k, 8'h06, 8'h00);
           burst_read(1 + k, 8'hff, 8'h00);
@@ -2673,6 +2677,161 @@
     end
   endtask
 
+  // Register file writes, as the macro model records them
+  typedef struct {
+    int        bank;
+    int        memory;
+    int        address;
+    bit [63:0] mask;
+    bit [63:0] word;
+    string     path;
+  } stored_write;
+
+  stored_write stored[$];
+  bit [63:0]   tag_words [BANKS][2][SETS];
+  bit          tag_words_known [BANKS][2][SETS];
+  int          words_checked;
+  int          errors_checked;
+
+  function automatic string memory_name(int memory);
+    return memory < 2 ? $sformatf("u_tag%0d", memory) : $sformatf("u_bitmap%0d", memory - 2);
+  endfunction
+
+  // Read the digit after a name in an instance path, or -1. A netlist gives the macro an
+  // escaped flat name such as \u_bitmap2.u_macro, which the search also finds.
+  function automatic int digit_after(string path, string name);
+    for (int i = 0; i + name.len() < path.len(); i++) begin
+      if (path.substr(i, i + name.len() - 1) == name && path[i + name.len()] >= "0" && path[i + name.len()] <= "9") begin
+        return path[i + name.len()] - "0";
+      end
+    end
+    return -1;
+  endfunction
+
+  // Move the model's records into the bench's list
+  function automatic void take_writes();
+    stored_write entry;
+    foreach (fakeregfile_record_pkg::writes[i]) begin
+      entry.path = fakeregfile_record_pkg::writes[i].path;
+      entry.address = fakeregfile_record_pkg::writes[i].address;
+      entry.mask = fakeregfile_record_pkg::writes[i].mask;
+      entry.word = fakeregfile_record_pkg::writes[i].word;
+      entry.bank = digit_after(entry.path, "u_bank");
+      entry.memory = digit_after(entry.path, "u_bitmap");
+      entry.memory = entry.memory >= 0 ? 2 + entry.memory : digit_after(entry.path, "u_tag");
+      if (entry.bank < 0 || entry.memory < 0 || entry.memory > 5) begin
+        fail($sformatf("register file write from an instance that is not a bank's tag or bitmap memory: %s", entry.path));
+      end else begin
+        stored.push_back(entry);
+      end
+    end
+    fakeregfile_record_pkg::writes.delete();
+  endfunction
+
+  // Start or stop comparing register file writes with the model's
+  function automatic void record_writes(bit on);
+    fakeregfile_record_pkg::writes.delete();
+    fakeregfile_record_pkg::recording = on;
+    stored.delete();
+    model.predicted.delete();
+    model.predict_writes = on;
+  endfunction
+
+  // Each write that the model predicts must have been made, in order per word, and no other
+  function automatic void check_writes(string what);
+    sram_write expected;
+    stored_write found;
+    bit [63:0] mask;
+    bit [22:0] field;
+    bit [22:0] other;
+    bit [22:0] other_before;
+    int index;
+    take_writes();
+    while (model.predicted.size() > 0) begin
+      expected = model.predicted.pop_front();
+      index = -1;
+      foreach (stored[i]) begin
+        if (index < 0 && stored[i].bank == expected.bank && stored[i].memory == expected.memory &&
+            stored[i].address == expected.set) begin
+          index = i;
+        end
+      end
+      if (index < 0) begin
+        fail($sformatf("%s: no write of %s of bank %0d at set %0d, predicted at cycle %0d", what,
+                       memory_name(expected.memory), expected.bank, expected.set, expected.cycle));
+        continue;
+      end
+      found = stored[index];
+      stored.delete(index);
+      words_checked++;
+      if (expected.flip != 0) begin
+        errors_checked++;
+      end
+
+      // Bitmap: the encoded word with exactly the injected bits flipped
+      if (expected.memory >= 2) begin
+        if (found.mask != {64{1'b1}} || found.word != expected.word) begin
+          fail($sformatf("%s: bank %0d %s set %0d stored %016h (mask %016h), expected %016h; bits %016h differ from the clean word, %016h expected",
+                         what, expected.bank, memory_name(expected.memory), expected.set, found.word, found.mask,
+                         expected.word, found.word ^ expected.word ^ expected.flip, expected.flip));
+        end
+        continue;
+      end
+
+      // Tag: the way's own field, with the other way's field and the unused bits as before
+      mask = expected.way % 2 ? {{18{1'b1}}, {23{1'b1}}, 23'd0} : {{18{1'b1}}, 23'd0, {23{1'b1}}};
+      field = expected.way % 2 ? found.word[45:23] : found.word[22:0];
+      other = expected.way % 2 ? found.word[22:0] : found.word[45:23];
+      other_before = expected.way % 2 ? tag_words[expected.bank][expected.memory][expected.set][22:0] :
+                                        tag_words[expected.bank][expected.memory][expected.set][45:23];
+      if (found.mask != mask || found.word[63:46] != 0) begin
+        fail($sformatf("%s: bank %0d %s set %0d for way %0d written with mask %016h, stored %016h", what, expected.bank,
+                       memory_name(expected.memory), expected.set, expected.way, found.mask, found.word));
+      end
+      if (field != expected.word[22:0]) begin
+        fail($sformatf("%s: bank %0d way %0d set %0d stored tag field %06h, expected %06h; bits %06h differ from the clean field, %06h expected",
+                       what, expected.bank, expected.way, expected.set, field, expected.word[22:0],
+                       field ^ expected.word[22:0] ^ expected.flip[22:0], expected.flip[22:0]));
+      end
+      if (tag_words_known[expected.bank][expected.memory][expected.set] && other != other_before) begin
+        fail($sformatf("%s: a tag write of bank %0d way %0d set %0d changed the other way's field from %06h to %06h", what,
+                       expected.bank, expected.way, expected.set, other_before, other));
+      end
+      tag_words[expected.bank][expected.memory][expected.set] = found.word;
+      tag_words_known[expected.bank][expected.memory][expected.set] = 1;
+    end
+    foreach (stored[i]) begin
+      fail($sformatf("%s: unexpected write of %s of bank %0d at set %0d, stored %016h", what, memory_name(stored[i].memory),
+                     stored[i].bank, stored[i].address, stored[i].word));
+    end
+    stored.delete();
+  endfunction
+
+  // Write INJECT_BIT through the ring; the core copy takes it once the write has crossed
+  task automatic set_inject_bit(input int node, input bit [5:0] position);
+    ring_write(node, 8'h07, {2'b00, position});
+    wait_cycles(40);
+    for (int b = 0; b < BANKS; b++) begin
+      if (node == 15 || node == 1 + b) begin
+        model.inject_bit[b] = position;
+      end
+    end
+  endtask
+
+  task automatic ring_reset_at_rest();
+    @(negedge ring_clk);
+    #(1.7);
+    ring_rst_n = 0;
+    ring_reset_cycle = ring_cycle;
+    repeat (5) @(negedge ring_clk);
+    #(2.3);
+    ring_rst_n = 1;
+    release_ring_cycle = ring_cycle;
+    model.ring_reset();
+    ring_frames.delete();
+    wait_ring_copies();
+  endtask
+
   task automatic test_registers();
     ring_frame_t result;
     bit received;
@@ -2845,17 +3004,7 @@
 
     // Reset the ring at rest, which keeps the core copies and the counters
     $display("cycle %0d: ring reset", cycle);
-    @(negedge ring_clk);
-    #(1.7);
-    ring_rst_n = 0;
-    ring_reset_cycle = ring_cycle;
-    repeat (5) @(negedge ring_clk);
-    #(2.3);
-    ring_rst_n = 1;
-    release_ring_cycle = ring_cycle;
-    model.ring_reset();
-    ring_frames.delete();
-    wait_ring_copies();
+    ring_reset_at_rest();
     top_value[2] = 8'h00;
     top_value[3] = 8'h00;
     read_back(1, 1, 1, "after a ring reset");
@@ -2863,25 +3012,313 @@
     bank_value[3][3] += 1;
     wait_cycles(60);
     read_back(1, 1, 0, "at the end");
+
+    // INJECT_BIT, in a process of its own
+    -> inject_bit_start;
+    @(inject_bit_done);
   endtask
 
-  // Run
-  initial begin
-    cycle_limit = 60000;
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+  // Read INJECT_BIT of every bank, and the same address of the top, which is unused
+  task automatic read_inject_bits(input string what);
+    $display("cycle %0d: reading back, %s", cycle, what);
+    burst_read(0, 8'h07, 8'h00);
+    for (int k = 0; k < BANKS; k++) begin
+      burst_read(1 + k, 8'h07, inject_bit_value[k]);
     end
-    if (!$value$plusargs("seed=%d", seed_value)) begin
-      seed_value = 1;
+    burst_run(what);
+  endtask
+
+  // INJECT_BIT: ring and core copies, and the position that an error takes
+  task automatic inject_bit_registers();
+    bit [5:0] values [BANKS] = '{6'h3f, 6'h01, 6'h02, 6'h04, 6'h08, 6'h10, 6'h20, 6'h2a};
+
+    // Write each bank's own value with bits 7:6 set, then one value to node 15
+    $display("cycle %0d: INJECT_BIT of every bank", cycle);
+    for (int k = 0; k < BANKS; k++) begin
+      burst_write(1 + k, 8'h07, {2'b11, values[k]});
+      inject_bit_value[k] = {2'b00, values[k]};
     end
-    verbose = $test$plusargs("verbose");
-    random_seed(seed_value);
+    burst_run("INJECT_BIT writes");
+    wait_cycles(40);
+    read_inject_bits("INJECT_BIT written in every bank");
+    burst_write(15, 8'h07, 8'h95);
+    burst_run("INJECT_BIT write to node 15");
+    wait_cycles(40);
+    for (int k = 0; k < BANKS; k++) begin
+      inject_bit_value[k] = 8'h15;
+      model.inject_bit[k] = 6'h15;
+    end
+    read_inject_bits("INJECT_BIT written to node 15");
+    record_writes(1);
+
+    // INJECT_BIT written while an error waits: the error takes the new position
+    $display("cycle %0d: INJECT_BIT written between INJECT and the write that takes the error", cycle);
+    set_inject_bit(5, 6'd40);
+    inject(4, INJECT_PARITY | INJECT_SINGLE);
+    set_inject_bit(5, 6'd13);
+    inject_bit_value[4] = 8'd13;
+    ring_expect(5, 8'h02, 8'(INJECT_PARITY | INJECT_SINGLE), 8'h07, "INJECT after a write of INJECT_BIT");
+    void'(fill_at(filler_agent(4), 4, 60, 30, 0));
+    wait_quiet(5, 2000);
+    check_writes("error taken after INJECT_BIT changed from 40 to 13");
+
+    // A ring reset alone: INJECT_BIT reads 0, and the core keeps its position. The
+    // write sets bits 7:6, which the core must ignore too.
+    $display("cycle %0d: INJECT_BIT over a ring reset", cycle);
+    ring_write(3, 8'h07, 8'hd3);
+    wait_cycles(40);
+    model.inject_bit[2] = 6'd19;
+    ring_reset_at_rest();
+    for (int k = 0; k < BANKS; k++) begin
+      inject_bit_value[k] = 8'h00;
+    end
+    top_value[2] = 8'h00;
+    top_value[3] = 8'h00;
+    read_back(1, 1, 1, "INJECT_BIT after a ring reset");
+    inject(2, INJECT_SINGLE);
+    void'(fill_at(filler_agent(2), 2, 61, 30, 0));
+    wait_quiet(5, 2000);
+    check_writes("error at the core's position 19 after a ring reset");
+    expect_targets(14 * (2 % PORTS) + 12, OP_INV_PAGE, 2, 61, 30, 0, agent_bits(filler_agent(2)),
+                   "by page after an error at position 19");
+    wait_cycles(60);
+    bank_value[2][3] += 1;
+    ring_expect(3, 8'h03, bank_value[2][3], 8'hff, "CORRECTED after an error at position 19");
+    check_writes("correction of the error at position 19");
+
+    // A core reset alone: INJECT_BIT still reads its value, and the core takes position 0
+    $display("cycle %0d: INJECT_BIT over a core reset", cycle);
+    set_inject_bit(2, 6'd45);
+    inject_bit_value[1] = 8'd45;
+    ring_expect(2, 8'h07, 8'd45, 8'hff, "INJECT_BIT before a core reset");
+    assert_core_reset(6);
+    wait_restarted(2000);
+    wait_quiet(50, 4000);
+    repeat (70) @(negedge ring_clk);
+    ring_expect(2, 8'h07, 8'd45, 8'hff, "INJECT_BIT after a core reset alone");
+    inject(1, INJECT_SINGLE);
+    void'(fill_at(filler_agent(1), 1, 62, 30, 0));
+    wait_quiet(5, 2000);
+    check_writes("error at position 0 after a core reset");
+    expect_targets(14 * (1 % PORTS) + 12, OP_INV_PAGE, 1, 62, 30, 0, ALL_AGENTS, "by page after a core reset");
+    wait_cycles(60);
+    ring_expect(2, 8'h03, 8'd1, 8'hff, "CORRECTED after an error at position 0");
+    check_writes("correction of the error at position 0");
+    record_writes(0);
+    $display("cycle %0d: %0d register file writes checked, %0d of them with an injected error", cycle, words_checked,
+             errors_checked);
+  endtask
+
+  // Any-bit injection: every position in every way of bank 0, each fourth position in the others
+  localparam int SINGLE_SET = 5;
+  localparam int DOUBLE_SET = 9;
+  localparam int TAG_SETS = 64;
+
+  int expected_counts [BANKS][3];
+
+  function automatic int bank_port_agent(int bank, int n);
+    return 14 * (bank % PORTS) + 1 + n % 13;
+  endfunction
+
+  // Compare the error counters with the errors met since the last check, then clear them
+  task automatic check_error_counts(input string what);
+    wait_cycles(60);
+    for (int b = 0; b < BANKS; b++) begin
+      for (int i = 0; i < 3; i++) begin
+        burst_read(1 + b, 8'h03 + 8'(i), 8'(expected_counts[b][i]));
+        expected_counts[b][i] = 0;
+      end
+    end
+    burst_run({what, ": CORRECTED, UNCORRECTABLE and PARITY"});
+    for (int i = 0; i < 3; i++) begin
+      burst_write(15, 8'h03 + 8'(i), 8'h00);
+    end
+    burst_run({what, ": counters cleared"});
+  endtask
+
+  // One error of each kind at one position, in one way of each bank that takes part
+  task automatic inject_round(input int position, input int way);
+    bit active [BANKS];
+    int tag_set;
+    tag_set = TAG_SETS + position;
+    for (int b = 0; b < BANKS; b++) begin
+      active[b] = b == 0 || position % 4 == b % 4;
+    end
+
+    // Arm one error of each kind in every bank, at the position of this round
+    if (way == 0) begin
+      burst_write(15, 8'h07, 8'(position));
+    end
+    burst_write(15, 8'h02, 8'(INJECT_PARITY | INJECT_SINGLE | INJECT_DOUBLE));
+    burst_run($sformatf("INJECT for position %0d way %0d", position, way));
+    wait_cycles(24);
+    for (int b = 0; b < BANKS; b++) begin
+      model.inject_bit[b] = 6'(position);
+      model.inject_pending[b] = INJECT_PARITY | INJECT_SINGLE | INJECT_DOUBLE;
+    end
+
+    // Single error by a hit in one set, double by a hit in another, tag by a miss in a third
+    for (int b = 0; b < BANKS; b++) begin
+      if (active[b]) begin
+        void'(fill_at(bank_port_agent(b, position + way), b, SINGLE_SET, way, 0));
+        void'(fill_at(bank_port_agent(b, position + way + 1), b, DOUBLE_SET, way, 0));
+        void'(fill_at(bank_port_agent(b, position), b, tag_set, 10 + way, 0));
+      end
+    end
+    wait_quiet(2, 2000);
+    for (int b = 0; b < BANKS; b++) begin
+      bit [31:0] context_id;
+      context_id = context_at(b, tag_set, 10 + way);
+      if (active[b] && (model.inject_pending[b] != 0 || model.find_way(b, tag_set, context_id[31:16], context_id[15:0]) != way)) begin
+        fail($sformatf("bank %0d position %0d way %0d: the fills did not take every error, or the tag went to another way", b,
+                       position, way));
+      end
+    end
+    check_writes($sformatf("injection at position %0d in way %0d", position, way));
+
+    // Lookups that meet each error: corrected, uncorrectable, poisoned
+    for (int b = 0; b < BANKS; b++) begin
+      if (active[b]) begin
+        void'(invalidate_at(14 * (b % PORTS), OP_INV_PAGE, b, SINGLE_SET, way, 0));
+        void'(invalidate_at(14 * (b % PORTS), OP_INV_PAGE, b, DOUBLE_SET, way, 0));
+        void'(invalidate_at(14 * (b % PORTS), OP_INV_PAGE, b, tag_set, 10 + way, 0));
+        expected_counts[b][0]++;
+        expected_counts[b][1]++;
+        expected_counts[b][2]++;
+      end
+    end
+    wait_quiet(2, 2000);
+    check_writes($sformatf("lookups after the injection at position %0d in way %0d", position, way));
+  endtask
+
+  task automatic test_inject_any();
+    int corrected_seen;
+    int uncorrectable_seen;
+    cycle_limit = 150000;
+    start_hub();
+    leave_broadcast(0);
+    record_writes(1);
+
+    // Four contexts in the sets that take the bitmap errors, one per way
+    for (int way = 0; way < WAYS; way++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        void'(fill_at(bank_port_agent(b, way), b, SINGLE_SET, way, 0));
+        void'(fill_at(bank_port_agent(b, way + 5), b, DOUBLE_SET, way, 0));
+      end
+      wait_quiet(2, 2000);
+    end
+    check_writes("contexts for the bitmap errors");
+
+    // Every position in every way
+    for (int position = 0; position < 64; position++) begin
+      if (position % 16 == 0) begin
+        $display("cycle %0d: positions %0d to %0d", cycle, position, position + 15);
+      end
+      for (int way = 0; way < WAYS; way++) begin
+        inject_round(position, way);
+      end
+      if (position % 16 == 15) begin
+        check_error_counts($sformatf("positions up to %0d", position));
+      end
+    end
+
+    // Withdraw the errors still armed in banks that took no traffic
+    ring_write(15, 8'h02, 8'h00);
+    wait_cycles(40);
+    for (int b = 0; b < BANKS; b++) begin
+      model.inject_pending[b] = 0;
+    end
+    ring_expect(3, 8'h02, 8'h00, 8'hff, "INJECT after a write of 0 to node 15");
+
+    // A rewrite within three cycles of the corrupting write leaves a clean word. Both fills
+    // come from port 0 with a fill to bank 4 between them, so that they are two cycles apart at bank 0.
+    $display("cycle %0d: rewrite within three cycles at positions 37 and 50", cycle);
+    corrected_seen = model.corrected_seen[0];
+    uncorrectable_seen = model.uncorrectable_seen[0];
+    for (int kind = 0; kind < 2; kind++) begin
+      set_inject_bit(1, kind ? 6'd50 : 6'd37);
+      inject(0, kind ? INJECT_DOUBLE : INJECT_SINGLE);
+      void'(fill_at(1, 0, kind ? DOUBLE_SET : SINGLE_SET, 2, 0));
+      void'(fill_at(2, 4, 30, 0, 0));
+      void'(fill_at(3, 0, kind ? DOUBLE_SET : SINGLE_SET, 2, 0));
+      wait_quiet(2, 2000);
+      if (model.corrected_seen[0] != corrected_seen || model.uncorrectable_seen[0] != uncorrectable_seen) begin
+        fail($sformatf("the rewrite of the word with the %s error did not come within three cycles", kind ? "double" : "single"));
+      end
+      void'(invalidate_at(0, OP_INV_PAGE, 0, kind ? DOUBLE_SET : SINGLE_SET, 2, 0));
+      wait_quiet(2, 2000);
+    end
+    check_writes("rewrites within three cycles");
+    check_error_counts("rewrites within three cycles");
+
+    // Evict every way of the sets whose words were uncorrectable: each eviction goes to all agents
+    $display("cycle %0d: evictions of broadcast entries", cycle);
+    for (int n = 0; n < WAYS; n++) begin
+      for (int b = 0; b < BANKS; b++) begin
+        int victim;
+        victim = model.plru_victim(b, DOUBLE_SET);
+        if (!model.bcast[b][DOUBLE_SET][victim]) begin
+          fail($sformatf("bank %0d way %0d of set %0d does not hold the broadcast bit before its eviction", b, victim,
+                         DOUBLE_SET));
+        end
+        void'(fill_at(bank_port_agent(b, n), b, DOUBLE_SET, 20 + n, 0));
+      end
+      wait_quiet(2, 2000);
+    end
+    check_writes("evictions of broadcast entries");
     for (int p = 0; p < PORTS; p++) begin
-      req_valid[p] = 0;
-      req_data[p] = 0;
-      inv_credit[p] = 0;
-      cpl_credit[p] = 0;
+      void'(pool.send_sync(14 * p));
+    end
+    wait_quiet(300, 4000);
+    settle_shadow();
+
+    check_writes("end of the test");
+    record_writes(0);
+    $display("cycle %0d: %0d register file writes checked, %0d of them with an injected error", cycle, words_checked,
+             errors_checked);
+  endtask
+
+  // The INJECT_BIT tests run in processes of their own. Verilator compiles each process
+  // into one function, and that of the main process, with every other test inlined,
+  // already takes the compiler many minutes.
+  event inject_any_start;
+  event inject_any_done;
+  event inject_bit_start;
+  event inject_bit_done;
+
+  initial begin
+    forever begin
+      @(inject_any_start);
+      test_inject_any();
+      -> inject_any_done;
     end
+  end
+
+  initial begin
+    forever begin
+      @(inject_bit_start);
+      inject_bit_registers();
+      -> inject_bit_done;
+    end
+  end
+
+  // Reset both domains between two tests of one run, and start again from fresh models
+  task automatic power_cycle();
+    @(step_done);
+    #(period_ns * 0.3);
+    core_rst_n = 0;
+    ring_rst_n = 0;
+    reset_assert_cycle = cycle;
+    ring_reset_cycle = ring_cycle;
+    $display("cycle %0d: both resets asserted before the next test", cycle);
+    wait_cycles(20);
+    new_models();
+    ring_latency_check = 1;
+    cycle_limit = 60000;
+    test_start_cycle = cycle;
+  endtask
+
+  function automatic void new_models();
     model = new();
     mesh = new();
     pool = new();
@@ -2889,7 +3326,9 @@
     mesh.agents = pool;
     pool.mesh = mesh;
     pool.model = model;
+  endfunction
 
+  task automatic run_test();
     case (test_name)
       "workload": test_workload();
       "latency": test_latency();
@@ -2903,6 +3342,10 @@
       "bypass": test_bypass();
       "random": test_random();
       "registers": test_registers();
+      "inject_any": begin
+        -> inject_any_start;
+        @(inject_any_done);
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2915,6 +3358,43 @@
       fail("agents still busy at the end of the run");
     end
     $display("cycle %0d: %s done, %0d requests, %0d messages", cycle, test_name, mesh.requests_sent, mesh.messages);
+  endtask
+
+  // Run each test of the list, as in +test=latency,inject_any
+  initial begin
+    string names[$];
+    int start;
+    cycle_limit = 60000;
+    if (!$value$plusargs("test=%s", test_list)) begin
+      test_list = "workload";
+    end
+    if (!$value$plusargs("seed=%d", seed_value)) begin
+      seed_value = 1;
+    end
+    verbose = $test$plusargs("verbose");
+    random_seed(seed_value);
+    for (int p = 0; p < PORTS; p++) begin
+      req_valid[p] = 0;
+      req_data[p] = 0;
+      inv_credit[p] = 0;
+      cpl_credit[p] = 0;
+    end
+    new_models();
+
+    start = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i == test_list.len() || test_list[i] == ",") begin
+        names.push_back(test_list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+    foreach (names[i]) begin
+      if (i > 0) begin
+        power_cycle();
+      end
+      test_name = names[i];
+      run_test();
+    end
     end_run();
   end
 
diff -uN a/tests/cases/runs.txt b/tests/cases/runs.txt
--- a/tests/cases/runs.txt
+++ b/tests/cases/runs.txt
@@ -1,5 +1,5 @@
 +test=workload
-+test=latency
++test=latency,inject_any
 +test=syncs
 +test=evict
 +test=broadcast

diff -ruN a/rtl/bank/bank.v b/rtl/bank/bank.v
--- a/rtl/bank/bank.v
+++ b/rtl/bank/bank.v
@@ -92,6 +92,7 @@
 
   wire [2:0]   inject_pending;
   wire [2:0]   inject_applied;
+  wire [5:0]   inject_bit;
   wire [6:0]   write_address;
   wire [1:0]   tag_write_enable;
   wire [63:0]  tag_write_data;
@@ -344,6 +345,7 @@
     .victim_tag7         (victim_tag7),
     .inject_pending      (inject_pending),
     .inject_applied      (inject_applied),
+    .inject_bit          (inject_bit),
     .write_address       (write_address),
     .tag_write_enable    (tag_write_enable),
     .tag_write_data      (tag_write_data),
@@ -370,7 +372,8 @@
     .uncorrectable_event (uncorrectable7),
     .parity_events       (parity_new7),
     .inject_applied      (inject_applied),
-    .inject_pending      (inject_pending)
+    .inject_pending      (inject_pending),
+    .inject_bit          (inject_bit)
   );
 
 endmodule
diff -ruN a/rtl/bank/bank_inject.v b/rtl/bank/bank_inject.v
--- a/rtl/bank/bank_inject.v
+++ b/rtl/bank/bank_inject.v
@@ -0,0 +1,35 @@
+// Injected error at a chosen bit
+
+(* keep_hierarchy *)
+module bank_inject (
+  input  wire [5:0]  position,
+  input  wire [2:0]  applied,
+  input  wire [22:0] tag_in,
+  input  wire [63:0] bitmap_in,
+  output wire [22:0] tag_out,
+  output wire [63:0] bitmap_out
+);
+
+  wire [63:0] select;
+  wire [21:0] tag_error;
+  wire        parity_back;
+  wire [63:0] bitmap_error;
+
+  // Decode the position
+  assign select = 64'd1 << position;
+
+  // Flip tag bit n - 1 for positions 1 to 22
+  // The parity bit comes in with the error of position 0 already applied.
+  // For positions 1 to 22 that flip is taken back, so that only the tag bit
+  // is wrong. Positions above 22 keep it, so a tag injection always gives a
+  // parity error.
+  assign tag_error = {22{applied[0]}} & select[22:1];
+  assign parity_back = applied[0] && (|select[22:1]);
+  assign tag_out = tag_in ^ {parity_back, tag_error};
+
+  // Flip bit n, and for a double error bit n + 1 as well, wrapping from 63 to 0
+  assign bitmap_error = ({64{applied[1] || applied[2]}} & select) |
+                        ({64{applied[2]}} & {select[62:0], select[63]});
+  assign bitmap_out = bitmap_in ^ bitmap_error;
+
+endmodule
diff -ruN a/rtl/bank/bank_registers.v b/rtl/bank/bank_registers.v
--- a/rtl/bank/bank_registers.v
+++ b/rtl/bank/bank_registers.v
@@ -17,7 +17,8 @@
   input  wire       uncorrectable_event,
   input  wire [3:0] parity_events,
   input  wire [2:0] inject_applied,
-  output reg  [2:0] inject_pending
+  output reg  [2:0] inject_pending,
+  output reg  [5:0] inject_bit
 );
 
   localparam [7:0] ADDRESS_ID            = 8'h00;
@@ -26,6 +27,7 @@
   localparam [7:0] ADDRESS_CORRECTED     = 8'h03;
   localparam [7:0] ADDRESS_UNCORRECTABLE = 8'h04;
   localparam [7:0] ADDRESS_PARITY        = 8'h05;
+  localparam [7:0] ADDRESS_INJECT_BIT    = 8'h07;
 
   wire [3:0]  strap_node;
 
@@ -34,6 +36,7 @@
   wire [7:0]  reg_write_data;
   reg  [7:0]  reg_read_data;
   reg         count_register;
+  reg  [5:0]  inject_bit_register;
 
   wire        write_launch;
   wire        unused_write_busy;
@@ -88,6 +91,17 @@
     end
   end
 
+  // Ring copy of INJECT_BIT
+  always @(posedge ring_clk) begin
+    if (ring_rst_n) begin
+      if (reg_write && reg_address == ADDRESS_INJECT_BIT) begin
+        inject_bit_register <= reg_write_data[5:0];
+      end
+    end else begin
+      inject_bit_register <= 6'd0;
+    end
+  end
+
   // Read back registers and core state
   always @* begin
     case (reg_address)
@@ -97,6 +111,7 @@
       ADDRESS_CORRECTED:     reg_read_data = mirror_ring[7:0];
       ADDRESS_UNCORRECTABLE: reg_read_data = mirror_ring[15:8];
       ADDRESS_PARITY:        reg_read_data = mirror_ring[23:16];
+      ADDRESS_INJECT_BIT:    reg_read_data = {2'd0, inject_bit_register};
       default:               reg_read_data = 8'd0;
     endcase
   end
@@ -104,7 +119,8 @@
   // Send writable registers to the core. The busy output is not needed,
   // because frames to one node are four ring cycles apart and the handshake
   // returns in three.
-  assign write_launch = reg_write && reg_address >= ADDRESS_CONTROL && reg_address <= ADDRESS_PARITY;
+  assign write_launch = reg_write && ((reg_address >= ADDRESS_CONTROL && reg_address <= ADDRESS_PARITY) ||
+                                      reg_address == ADDRESS_INJECT_BIT);
 
   cdc_handshake #(
     .WIDTH (11)
@@ -163,7 +179,7 @@
   );
 
   // Core copy of CONTROL
-  assign unused_write_data = &{1'b0, write_event[7:3]};
+  assign unused_write_data = &{1'b0, write_event[7:6]};
 
   always @(posedge core_clk) begin
     if (!core_rst_n) begin
@@ -184,6 +200,15 @@
     end
   end
 
+  // Core copy of INJECT_BIT
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      inject_bit <= 6'd0;
+    end else if (write_arrival && write_event[10:8] == ADDRESS_INJECT_BIT[2:0]) begin
+      inject_bit <= write_event[5:0];
+    end
+  end
+
   // Count errors, saturating, cleared by any ring write
   // The counters are clocked only in cycles with an error, a ring write or
   // the reset. Without an error each counter keeps its value anyway.
diff -ruN a/rtl/bank/bank_writeback.v b/rtl/bank/bank_writeback.v
--- a/rtl/bank/bank_writeback.v
+++ b/rtl/bank/bank_writeback.v
@@ -27,6 +27,7 @@
 
   input  wire [2:0]   inject_pending,
   output wire [2:0]   inject_applied,
+  input  wire [5:0]   inject_bit,
 
   output wire [6:0]   write_address,
   output wire [1:0]   tag_write_enable,
@@ -41,9 +42,9 @@
 
   wire        odd_way;
   wire [21:0] tag7;
+  wire [22:0] tag_word;
   wire [22:0] tag_half;
   wire [63:0] bitmap_word;
-  wire [63:0] bitmap_error;
 
   reg         epoch;
   reg  [56:0] shadow0;
@@ -74,7 +75,8 @@
   assign write_address = set7;
   assign odd_way = way7[1] || way7[3];
   assign tag7 = {vmid7, asid7[15:10]};
-  assign tag_half = {(^tag7) ^ inject_applied[0], tag7};
+  // The parity bit still carries the release 1.1 error of position 0
+  assign tag_word = {(^tag7) ^ inject_applied[0], tag7};
 
   assign tag_write_enable[0] = tag_write7 && (way7[0] || way7[1]);
   assign tag_write_enable[1] = tag_write7 && (way7[2] || way7[3]);
@@ -91,9 +93,16 @@
   assign inject_applied[1] = bitmap_write7 && inject_pending[1];
   assign inject_applied[2] = bitmap_write7 && !inject_pending[1] && inject_pending[2];
 
-  assign bitmap_error = {62'd0, inject_applied[2], inject_applied[1] || inject_applied[2]};
   assign bitmap_write_enable = {4{bitmap_write7}} & way7;
-  assign bitmap_write_data = bitmap_word ^ bitmap_error;
+
+  bank_inject u_inject (
+    .position   (inject_bit),
+    .applied    (inject_applied),
+    .tag_in     (tag_word),
+    .bitmap_in  (bitmap_word),
+    .tag_out    (tag_half),
+    .bitmap_out (bitmap_write_data)
+  );
 
   // Decode the operation
   assign is_fill = op7 == `BANK_FILL;

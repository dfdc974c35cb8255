// Bank partition

`include "hub_defines.vh"

module bank (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire        req_valid,
  input  wire [47:0] req_data,
  output wire        rsp_valid,
  output wire [95:0] rsp_data,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        ring_in_valid,
  input  wire [7:0]  ring_in_data,
  output wire        ring_out_valid,
  output wire [7:0]  ring_out_data,
  input  wire [2:0]  bank_id,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [1:0]  scan_in,
  output wire [1:0]  scan_out
);

  reg          core_rst_n_q;

  wire         read_enable;
  wire [6:0]   read_set;
  wire         valid5;
  wire [21:0]  tag5;
  wire [6:0]   set5;
  wire         valid6;
  wire [2:0]   op6;
  wire [5:0]   agent6;
  wire [2:1]   older_same_set5;
  wire [2:1]   older_same_context5;
  wire         older_flush5;
  wire         same_set6;
  wire         same_context6;
  wire         flush_ahead6;
  wire         valid7;
  wire [2:0]   op7;
  wire         clear_epoch7;
  wire [15:0]  vmid7;
  wire [15:0]  asid7;
  wire [6:0]   set7;

  wire [63:0]  tag_word0;
  wire [63:0]  tag_word1;
  wire [63:0]  bitmap_word0;
  wire [63:0]  bitmap_word1;
  wire [63:0]  bitmap_word2;
  wire [63:0]  bitmap_word3;

  wire [3:0]   array_valid;
  wire [3:0]   array_poison;
  wire [2:0]   array_plru;
  wire [3:0]   state_valid6;
  wire [3:0]   state_poison6;
  wire [2:0]   state_plru6;
  wire [3:0]   older_hit6;
  wire [3:0]   older_parity6;
  wire [87:0]  older_tag6;
  wire [227:0] older_bitmap6;
  wire [23:0]  older_syndrome6;
  wire [3:0]   older_single6;
  wire [3:0]   older_double6;

  wire         state_write7;
  wire [3:0]   new_valid7;
  wire [3:0]   new_poison7;
  wire [2:0]   new_plru7;
  wire [3:0]   way7;
  wire         tag_write7;
  wire         bitmap_write7;
  wire [56:0]  bitmap7;
  wire         hit7;
  wire         evict7;
  wire         error7;
  wire [56:0]  payload7;
  wire [21:0]  victim_tag7;
  wire         corrected7;
  wire         uncorrectable7;
  wire [3:0]   parity_new7;
  wire [21:0]  tag7;
  wire [3:0]   way8;
  wire         tag_write8;
  wire         bitmap_write8;
  wire [21:0]  tag8;
  wire [56:0]  bitmap8;
  wire         flush7;

  wire [2:0]   inject_pending;
  wire [2:0]   inject_applied;
  wire [5:0]   inject_bit;
  wire [6:0]   write_address;
  wire [1:0]   tag_write_enable;
  wire [63:0]  tag_write_data;
  wire [63:0]  tag_write_mask;
  wire [3:0]   bitmap_write_enable;
  wire [63:0]  bitmap_write_data;

  wire         unused_scan;

  // Register the synchronized reset once at the input
  always @(posedge core_clk) begin
    core_rst_n_q <= core_rst_n;
  end

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;
  assign unused_scan = &{1'b0, scan_en, scan_in};

  // Request pipeline
  bank_input u_input (
    .clk           (core_clk),
    .rst_n         (core_rst_n_q),
    .test_mode     (test_mode),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .read_enable   (read_enable),
    .read_set      (read_set),
    .valid5        (valid5),
    .tag5          (tag5),
    .set5          (set5),
    .older_same_set5     (older_same_set5),
    .older_same_context5 (older_same_context5),
    .older_flush5        (older_flush5),
    .valid6        (valid6),
    .op6           (op6),
    .agent6        (agent6),
    .same_set6     (same_set6),
    .same_context6 (same_context6),
    .flush_ahead6  (flush_ahead6),
    .valid7        (valid7),
    .op7           (op7),
    .clear_epoch7  (clear_epoch7),
    .vmid7         (vmid7),
    .asid7         (asid7),
    .set7          (set7)
  );

  // Tag memories, two ways per word
  sram_128x64 u_tag0 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_set),
    .read_data     (tag_word0),
    .write_enable  (tag_write_enable[0]),
    .write_address (write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  sram_128x64 u_tag1 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_set),
    .read_data     (tag_word1),
    .write_enable  (tag_write_enable[1]),
    .write_address (write_address),
    .write_data    (tag_write_data),
    .write_mask    (tag_write_mask)
  );

  // Bitmap memories, one way each
  sram_128x64 u_bitmap0 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_set),
    .read_data     (bitmap_word0),
    .write_enable  (bitmap_write_enable[0]),
    .write_address (write_address),
    .write_data    (bitmap_write_data),
    .write_mask    ({64{1'b1}})
  );

  sram_128x64 u_bitmap1 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_set),
    .read_data     (bitmap_word1),
    .write_enable  (bitmap_write_enable[1]),
    .write_address (write_address),
    .write_data    (bitmap_write_data),
    .write_mask    ({64{1'b1}})
  );

  sram_128x64 u_bitmap2 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_set),
    .read_data     (bitmap_word2),
    .write_enable  (bitmap_write_enable[2]),
    .write_address (write_address),
    .write_data    (bitmap_write_data),
    .write_mask    ({64{1'b1}})
  );

  sram_128x64 u_bitmap3 (
    .clk           (core_clk),
    .test_mode     (test_mode),
    .read_enable   (read_enable),
    .read_address  (read_set),
    .read_data     (bitmap_word3),
    .write_enable  (bitmap_write_enable[3]),
    .write_address (write_address),
    .write_data    (bitmap_write_data),
    .write_mask    ({64{1'b1}})
  );

  // Set state flops
  assign flush7 = valid7 && op7 == `BANK_FLUSH;

  bank_state u_state (
    .clk          (core_clk),
    .rst_n        (core_rst_n_q),
    .test_mode    (test_mode),
    .read_set     (set5),
    .read_valid   (array_valid),
    .read_poison  (array_poison),
    .read_plru    (array_plru),
    .write_enable (state_write7),
    .write_set    (set7),
    .write_valid  (new_valid7),
    .write_poison (new_poison7),
    .write_plru   (new_plru7),
    .flush        (flush7)
  );

  // Stage 6 checks and forwarding from two and three ahead
  assign tag7 = {vmid7, asid7[15:10]};

  bank_check u_check (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .valid5          (valid5),
    .tag5            (tag5),
    .same_set5       (older_same_set5),
    .same_context5   (older_same_context5),
    .flush_ahead5    (older_flush5),
    .tag_word0       (tag_word0),
    .tag_word1       (tag_word1),
    .bitmap_word0    (bitmap_word0),
    .bitmap_word1    (bitmap_word1),
    .bitmap_word2    (bitmap_word2),
    .bitmap_word3    (bitmap_word3),
    .array_valid     (array_valid),
    .array_poison    (array_poison),
    .array_plru      (array_plru),
    .new_valid7      (new_valid7),
    .new_poison7     (new_poison7),
    .new_plru7       (new_plru7),
    .way7            (way7),
    .tag_write7      (tag_write7),
    .bitmap_write7   (bitmap_write7),
    .tag7            (tag7),
    .bitmap7         (bitmap7),
    .way8            (way8),
    .tag_write8      (tag_write8),
    .bitmap_write8   (bitmap_write8),
    .tag8            (tag8),
    .bitmap8         (bitmap8),
    .state_valid6    (state_valid6),
    .state_poison6   (state_poison6),
    .state_plru6     (state_plru6),
    .older_hit6      (older_hit6),
    .older_parity6   (older_parity6),
    .older_tag6      (older_tag6),
    .older_bitmap6   (older_bitmap6),
    .older_syndrome6 (older_syndrome6),
    .older_single6   (older_single6),
    .older_double6   (older_double6)
  );

  // Decision loop
  bank_decide u_decide (
    .clk             (core_clk),
    .test_mode       (test_mode),
    .valid6          (valid6),
    .op6             (op6),
    .agent6          (agent6),
    .same_set6       (same_set6),
    .same_context6   (same_context6),
    .flush_ahead6    (flush_ahead6),
    .state_valid6    (state_valid6),
    .state_poison6   (state_poison6),
    .state_plru6     (state_plru6),
    .older_hit6      (older_hit6),
    .older_parity6   (older_parity6),
    .older_tag6      (older_tag6),
    .older_bitmap6   (older_bitmap6),
    .older_syndrome6 (older_syndrome6),
    .older_single6   (older_single6),
    .older_double6   (older_double6),
    .tag7            (tag7),
    .state_write7    (state_write7),
    .new_valid7      (new_valid7),
    .new_poison7     (new_poison7),
    .new_plru7       (new_plru7),
    .way7            (way7),
    .tag_write7      (tag_write7),
    .bitmap_write7   (bitmap_write7),
    .bitmap7         (bitmap7),
    .hit7            (hit7),
    .evict7          (evict7),
    .error7          (error7),
    .payload7        (payload7),
    .victim_tag7     (victim_tag7),
    .corrected7      (corrected7),
    .uncorrectable7  (uncorrectable7),
    .parity_new7     (parity_new7),
    .way8            (way8),
    .tag_write8      (tag_write8),
    .bitmap_write8   (bitmap_write8),
    .tag8            (tag8),
    .bitmap8         (bitmap8)
  );

  // Write-back, shadow and response
  bank_writeback u_writeback (
    .clk                 (core_clk),
    .rst_n               (core_rst_n_q),
    .test_mode           (test_mode),
    .bank_id             (bank_id),
    .valid7              (valid7),
    .op7                 (op7),
    .clear_epoch7        (clear_epoch7),
    .vmid7               (vmid7),
    .asid7               (asid7),
    .set7                (set7),
    .way7                (way7),
    .tag_write7          (tag_write7),
    .bitmap_write7       (bitmap_write7),
    .bitmap7             (bitmap7),
    .hit7                (hit7),
    .evict7              (evict7),
    .error7              (error7),
    .payload7            (payload7),
    .victim_tag7         (victim_tag7),
    .inject_pending      (inject_pending),
    .inject_applied      (inject_applied),
    .inject_bit          (inject_bit),
    .write_address       (write_address),
    .tag_write_enable    (tag_write_enable),
    .tag_write_data      (tag_write_data),
    .tag_write_mask      (tag_write_mask),
    .bitmap_write_enable (bitmap_write_enable),
    .bitmap_write_data   (bitmap_write_data),
    .rsp_valid           (rsp_valid),
    .rsp_data            (rsp_data)
  );

  // Ring node and error registers
  bank_registers u_registers (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n_q),
    .test_mode           (test_mode),
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .bank_id             (bank_id),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .corrected_event     (corrected7),
    .uncorrectable_event (uncorrectable7),
    .parity_events       (parity_new7),
    .inject_applied      (inject_applied),
    .inject_pending      (inject_pending),
    .inject_bit          (inject_bit)
  );

endmodule

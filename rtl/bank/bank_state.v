// Valid, poisoned and pseudo-LRU flops

module bank_state (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,

  input  wire [6:0]  read_set,
  output wire [3:0]  read_valid,
  output wire [3:0]  read_poison,
  output wire [2:0]  read_plru,

  input  wire        write_enable,
  input  wire [6:0]  write_set,
  input  wire [3:0]  write_valid,
  input  wire [3:0]  write_poison,
  input  wire [2:0]  write_plru,
  input  wire        flush
);

  wire [511:0] valid;
  wire [511:0] poison;
  wire [383:0] plru;

  // Clock four sets behind one gate
  // A reset or a flush opens every gate, so that each clears its sets.
  genvar group_index;
  genvar slot;
  generate
    for (group_index = 0; group_index < 32; group_index = group_index + 1) begin : g_group
      wire        group_clock;
      reg  [15:0] group_valid;
      reg  [15:0] group_poison;
      reg  [11:0] group_plru;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (!rst_n || flush || (write_enable && write_set[6:2] == group_index)),
        .test_mode (test_mode),
        .gated_clk (group_clock)
      );

      // Write one set at edge 8, or clear every set on a flush
      for (slot = 0; slot < 4; slot = slot + 1) begin : g_set
        wire selected;

        assign selected = write_enable && write_set == 4 * group_index + slot;

        always @(posedge group_clock) begin
          if (!rst_n || flush) begin
            group_valid[4*slot +: 4] <= 4'd0;
            group_poison[4*slot +: 4] <= 4'd0;
          end else if (selected) begin
            group_valid[4*slot +: 4] <= write_valid;
            group_poison[4*slot +: 4] <= write_poison;
          end
        end

        always @(posedge group_clock) begin
          if (!rst_n) begin
            group_plru[3*slot +: 3] <= 3'd0;
          end else if (selected) begin
            group_plru[3*slot +: 3] <= write_plru;
          end
        end
      end

      assign valid[16*group_index +: 16] = group_valid;
      assign poison[16*group_index +: 16] = group_poison;
      assign plru[12*group_index +: 12] = group_plru;
    end
  endgenerate

  // Read the set of stage 5
  assign read_valid = valid[4*read_set +: 4];
  assign read_poison = poison[4*read_set +: 4];
  assign read_plru = plru[3*read_set +: 3];

endmodule

// Valid, poisoned and pseudo-LRU flops

module bank_state (
  input  wire        clk,
  input  wire        rst_n,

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

  reg [511:0] valid;
  reg [511:0] poison;
  reg [383:0] plru;

  // Write one set at edge 8, or clear every set on a flush
  genvar set_index;
  generate
    for (set_index = 0; set_index < 128; set_index = set_index + 1) begin : g_set
      wire selected;

      assign selected = write_enable && write_set == set_index;

      always @(posedge clk) begin
        if (!rst_n || flush) begin
          valid[4*set_index +: 4] <= 4'd0;
          poison[4*set_index +: 4] <= 4'd0;
        end else if (selected) begin
          valid[4*set_index +: 4] <= write_valid;
          poison[4*set_index +: 4] <= write_poison;
        end
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          plru[3*set_index +: 3] <= 3'd0;
        end else if (selected) begin
          plru[3*set_index +: 3] <= write_plru;
        end
      end
    end
  endgenerate

  // Read the set of stage 5
  assign read_valid = valid[4*read_set +: 4];
  assign read_poison = poison[4*read_set +: 4];
  assign read_plru = plru[3*read_set +: 3];

endmodule

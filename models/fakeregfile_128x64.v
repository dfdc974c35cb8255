// Register file macro, simulation model

// Write records for a testbench
// A testbench may not reach into the design, so the model hands each write out
// through this package while recording is on. The path is the instance's %m.
package fakeregfile_record_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    string     path;
    bit [6:0]  address;
    bit [63:0] data;
    bit [63:0] mask;
    bit [63:0] word;
    realtime   time_ns;
  } write_record;

  bit          recording = 1'b0;
  write_record writes[$];

endpackage

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wclk,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  timeunit 1ns;
  timeprecision 1ps;

  reg [63:0] memory [0:127];
  fakeregfile_record_pkg::write_record record;

  // Read the array as it stood before this edge's write
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Write only the bits that the mask selects
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Record the write and the word that it leaves
  always @(posedge wclk) begin
    if (wen_in && fakeregfile_record_pkg::recording) begin
      record.path = $sformatf("%m");
      record.address = waddr_in;
      record.data = wdata_in;
      record.mask = wmask_in;
      record.word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      record.time_ns = $realtime;
      fakeregfile_record_pkg::writes.push_back(record);
    end
  end

endmodule

// Scan chain shift checker

`timescale 1ns / 1ps

module scan_shifter #(
  parameter string LEVEL  = "bank",
  parameter int    CHAINS = 2
) (
  output logic              shift_clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  localparam int    MAX_CYCLES = 65536;
  localparam int    EXTRA      = 1024;
  localparam real   PERIOD_NS  = 10.0;

  int          length [CHAINS];
  bit          invert [CHAINS];
  string       clock  [CHAINS];
  bit          stream [CHAINS][MAX_CYCLES];
  int          checked [CHAINS];
  int          wrong [CHAINS];
  int          unknown [CHAINS];
  int          gated_high [CHAINS];
  string       level;
  int          chains_given;
  int          cycles;
  logic [31:0] lfsr;

  initial begin
    shift_clk = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
  end

  always #(PERIOD_NS / 2) shift_clk = ~shift_clk;

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] lfsr_next(logic [31:0] value);
    return (value >> 1) ^ (value[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    // Read each chain's length and polarity
    if (!$value$plusargs("level=%s", level)) begin
      level = LEVEL;
    end
    if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS) begin
      $display("%s: FAIL, the chain file gives %0d chains and the netlist has %0d", level, chains_given, CHAINS);
      $fatal(1, "chain count");
    end
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", c), invert[c]) ||
          !$value$plusargs($sformatf("clock%0d=%%s", c), clock[c])) begin
        $display("%s chain %0d: FAIL, no length, polarity or clock given", level, c);
        $fatal(1, "chain arguments");
      end
      if (length[c] + EXTRA > cycles) begin
        cycles = length[c] + EXTRA;
      end
      $display("chain %0d on %s: %0d flops, scan_out %s", c, clock[c], length[c], invert[c] ? "inverted" : "true");
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d shift cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
    end

    // Draw one stream a chain
    lfsr = 32'h1D87_2B41;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < cycles; i++) begin
        lfsr = lfsr_next(lfsr);
        stream[c][i] = lfsr[0];
      end
    end

    // Enter shift mode
    test_mode = 1;
    scan_en = 1;
    repeat (2) @(negedge shift_clk);
    $display("%0d ns: shifting %0d cycles at %.0f ns", $time, cycles, PERIOD_NS);

    // Shift, and compare each output with the bit that went in a chain length earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = stream[c][cycle];
      end
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c] - 1) begin
          logic expected;
          expected = stream[c][cycle - length[c] + 1] ^ invert[c];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if ($isunknown(scan_out[c])) begin
              unknown[c]++;
            end else begin
              wrong[c]++;
            end
            if (unknown[c] + wrong[c] <= 4) begin
              $display("chain %0d, cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("%0d ns: %0d of %0d cycles shifted", $time, cycle + 1, cycles);
      end
    end

    // Leave shift mode and check that every scan output is held low
    scan_en = 0;
    repeat (4) begin
      scan_in = ~scan_in;
      @(negedge shift_clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (scan_out[c] !== 1'b0) begin
          gated_high[c]++;
        end
      end
    end

    // Give one verdict a chain
    for (int c = 0; c < CHAINS; c++) begin
      if (checked[c] > 0 && wrong[c] == 0 && unknown[c] == 0 && gated_high[c] == 0) begin
        $display("%s chain %0d: pass, %0d flops on %s, scan_out %s, %0d bits checked, low with scan_en low",
                 level, c, length[c], clock[c], invert[c] ? "inverted" : "true", checked[c]);
      end else begin
        $display("%s chain %0d: FAIL, %0d flops on %s, %0d of %0d bits wrong, %0d unknown, %0d cycles high with scan_en low",
                 level, c, length[c], clock[c], wrong[c], checked[c], unknown[c], gated_high[c]);
      end
    end
    $finish;
  end

endmodule

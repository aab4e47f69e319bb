// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 65536;

  `define HARNESS_RESET 1'b1
  `define HARNESS_TEST 1'b1
  `include "port_harness.svh"

  // Shift clock, 10 ns on core_clk; the rx and tx clock pins stay still
  always #5 core_clk = ~core_clk;

  // Apply one pattern word a cycle after the falling edge, and record scan_out before it
  logic [7:0] pattern [MAX_CYCLES];
  int         cycles;
  string      pattern_file;
  string      trace_file;
  int         trace;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("trace=%s", trace_file) || cycles > MAX_CYCLES) begin
      $display("scan-shift: FAIL, the bench needs +cycles=N (at most %0d), +pattern=FILE and +trace=FILE",
               MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    trace = $fopen(trace_file, "w");
    $display("scan-shift: shifting %0d cycles with test_mode and scan_en at 1", cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(trace, "%02x\n", scan_out);
      scan_in = pattern[cycle];
      if (cycle % 1000 == 0)
        $display("scan-shift: cycle %0d", cycle);
    end
    $fclose(trace);
    $display("scan-shift: shift done");
    $finish;
  end

endmodule

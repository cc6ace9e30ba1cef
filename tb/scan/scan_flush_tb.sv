// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 32768;

  logic              scan_clk = 1'b0;
  logic              scan_en = 1'b1;
  int                scan_en_low_at = -1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  int                cycles;
  string             pattern_file;
  string             out_file;
  int                out;

  // The instance is written from the netlist's pin list: clocks on scan_clk, resets high, test pins high.
  `include "scan_flush_dut.svh"

  always #5 scan_clk = ~scan_clk;

  // check the scan enable at every shift edge
  // The flat timing leaves out hold at D pins that the scan enable deselects, which holds only while it is high.
  always @(posedge scan_clk) begin
    if (scan_en !== 1'b1) $fatal(1, "scan flush: scan_en is not high at the shift edge at %0t", $time);
  end

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles) ||
        !$value$plusargs("out=%s", out_file)) begin
      $fatal(1, "scan flush: +pattern, +cycles and +out must be given");
    end
    void'($value$plusargs("scan_en_low_at=%d", scan_en_low_at));
    if (cycles < 1 || cycles > MAX_CYCLES) $fatal(1, "scan flush: %0d cycles is out of range", cycles);
    $readmemb(pattern_file, pattern, 0, cycles - 1);
    out = $fopen(out_file, "w");
    if (out == 0) $fatal(1, "scan flush: cannot write %s", out_file);
    $display("scan flush: %0d chains, %0d shift cycles", CHAINS, cycles);

    // Line k of the output is scan_out after the k-th rising edge, which took pattern[k].
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge scan_clk);
      if (cycle > 0) $fdisplay(out, "%b", scan_out);
      scan_in = pattern[cycle];
      if (cycle == scan_en_low_at) scan_en = 1'b0;
      if (cycle % 1000 == 0) $display("scan flush: cycle %0d of %0d", cycle, cycles);
    end
    @(negedge scan_clk);
    $fdisplay(out, "%b", scan_out);
    $fclose(out);
    $display("scan flush: shifted %0d cycles", cycles);
    $finish;
  end

endmodule

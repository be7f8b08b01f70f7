`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int LOADED = LONGEST + 8;
  localparam int CYCLES = 2 * LOADED + 3 * CHAINS;

  logic               clk = 1'b0;
  logic [CHAINS-1:0]  scan_in;
  wire  [CHAINS-1:0]  scan_out;

  `include "scan_dut.svh"

  always #5 clk = !clk;

  // PATTERN
  // Alternating bits with a phase of their own per chain, then a hash of chain and cycle, then a
  // single one that walks out at a different cycle on every chain.
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] mixed;
    if (cycle <= 16) begin
      return 1'((cycle + chain) % 2);
    end
    if (cycle <= LOADED) begin
      mixed = 32'(cycle) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA6B;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2C1B3C6D;
      return mixed[13];
    end
    return 1'(cycle == LOADED + 1 + 3 * chain);
  endfunction

  // SHIFT AND COMPARE
  int compared [CHAINS];
  int wrong [CHAINS];
  int failures;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 1);
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - LENGTH[chain] + 1;
        if (sent >= 1) begin
          expected = pattern(chain, sent) ^ INVERT[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (failures < 8) begin
              $display("scan mismatch chain %0d cycle %0d: bit %0d sent, %b seen, %b expected",
                       chain, cycle, sent, scan_out[chain], expected);
            end
            failures++;
          end
        end
        scan_in[chain] = pattern(chain, cycle + 1);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], compared[chain], wrong[chain]);
    end
    $display("SCAN SHIFT %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule

// Scan shift through every chain of the gate netlist
`timescale 1ns/1ps

module wou_scan_tb;

  // Chain lengths and polarity of the netlist under test
  `include "wou_scan_chains.svh"

  localparam int PATTERN_BITS = 96;
  localparam real PERIOD = 10.0;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wou dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (core_rst_n),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both shift clocks run at 10 ns and rise together
  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) reg_clk = ~reg_clk;

  // Build each chain's pattern
  // It starts with 1100 1010 and goes on with a 16-bit LFSR seeded by the
  // chain, so that a chain one stage short or long, or two chains swapped,
  // can't match.
  bit pattern [CHAINS][PATTERN_BITS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 ^ (16'(chain) * 16'h1d3);
      for (int index = 0; index < PATTERN_BITS; index++) begin
        if (index < 8) begin
          pattern[chain][index] = 8'b1100_1010 >> (7 - index);
        end else begin
          pattern[chain][index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  end

  // Shift, compare and report
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int failed_chains;

  initial begin
    int cycles;
    cycles = LONGEST + PATTERN_BITS + 2;
    $display("scan: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles",
             CHAINS, LONGEST, PATTERN_BITS, cycles);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);

      // Compare what left each chain with what entered it LENGTH cycles before
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - LENGTH[chain];
        if (index >= 0 && index < PATTERN_BITS) begin
          logic expected;
          expected = pattern[chain][index] ^ INVERTED[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (wrong[chain] <= 3) begin
              $display("scan: chain %0d cycle %0d bit %0d: out %b, expected %b",
                       chain, cycle, index, scan_out[chain], expected);
            end
          end
        end
      end

      // Drive the next pattern bit
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      end

      if (cycle % 200 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      bit good;
      good = checked[chain] == PATTERN_BITS && wrong[chain] == 0 && unknown[chain] == 0;
      $display("scan: chain %2d, %4d flops, %s, %0d bits checked, %0d wrong, %0d unknown: %s",
               chain, LENGTH[chain], INVERTED[chain] ? "inverting" : "non-inverting",
               checked[chain], wrong[chain], unknown[chain], good ? "pass" : "FAIL");
      if (!good) begin
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("SCAN PASS: %0d chains shifted %0d bits intact", CHAINS, PATTERN_BITS);
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    end
    $finish;
  end

endmodule

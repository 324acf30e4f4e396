// Scan shift run through every chain of the gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_PERIOD_NS = 5.0;
  localparam int EXTRA_BITS = 128;
  localparam int MAX_REPORTED = 5;

  logic core_clk = 1'b0;
  logic pclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic presetn = 1'b1;
  logic scan_enable = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut dut (
    .core_clk(core_clk),
    .pclk(pclk),
    .core_rst_n(core_rst_n),
    .presetn(presetn),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit pattern [CHAINS][$];
  bit observed [CHAINS][$];
  int mismatches [CHAINS];
  int compared [CHAINS];
  int seed = 1;
  int longest = 0;
  int cycles;
  bit failed = 1'b0;

  // found_length: the shortest delay, with either polarity, at which the
  // output repeats the pattern over at least EXTRA_BITS cycles
  function automatic string found_length(int chain);
    for (int delay = 0; delay + EXTRA_BITS <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          match = observed[chain][cycle] == (pattern[chain][cycle - delay] ^ polarity[0]);
        end
        if (match) begin
          string kind = polarity ? "inverting" : "non-inverting";
          return $sformatf("shifts as %0d flops, %s", delay, kind);
        end
      end
    end
    return "repeats the pattern at no delay";
  endfunction

  initial begin : run
    // Chain lengths from the table
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR no length for chain %0d", chain);
        $display("SCAN_SHIFT FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // The pattern is longer than the longest chain, and after the longest
    // chain has filled every chain still compares more bits than it holds
    cycles = 2 * longest + EXTRA_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        pattern[chain].push_back(1'($urandom));
      end
    end
    $display("shift: %0d cycles, pattern seed %0d", cycles, seed);

    // Clock gates latch their enable while core_clk is low
    #(4 * HALF_PERIOD_NS);

    // Shift, comparing scan_out before each rising edge
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit expected;
        observed[chain].push_back(scan_out[chain]);
        if (cycle < length[chain]) continue;
        expected = pattern[chain][cycle - length[chain]] ^ length[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] < MAX_REPORTED) begin
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
          mismatches[chain]++;
        end
      end
      if (cycle == cycles) break;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD_NS) core_clk = 1'b1;
      #(HALF_PERIOD_NS) core_clk = 1'b0;
    end

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = length[chain] % 2 ? "inverting" : "non-inverting";
      if (mismatches[chain] == 0) begin
        $display("chain %0d PASS: %0d flops, %s, %0d bits compared", chain, length[chain], polarity, compared[chain]);
      end else begin
        $display("chain %0d FAIL: %0d of %0d bits wrong for %0d flops, %s; the chain %s", chain, mismatches[chain],
                 compared[chain], length[chain], polarity, found_length(chain));
        failed = 1'b1;
      end
    end
    if (failed) begin
      $display("SCAN_SHIFT FAIL");
    end else begin
      $display("SCAN_SHIFT PASS");
    end
    $finish;
  end

endmodule

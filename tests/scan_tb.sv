module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS  = 16;
  localparam int PATTERN = 256;
  localparam int LONGEST = 4096;

  `include "cgm_ports.svh"

  real period_ns = 10.0;
  int  length [CHAINS];
  bit  inverted [CHAINS];
  bit  pattern [CHAINS][LONGEST + PATTERN];
  logic seen [CHAINS][LONGEST + PATTERN];
  string lengths;
  logic [CHAINS-1:0] polarity;
  int  cycles;
  int  failed;

  // CLOCKS
  // Both scanned domains shift at the same period and in phase
  initial begin
    clk_core = 1'b0;
    ring_clk = 1'b0;
    tck      = 1'b0;
    forever begin
      #(period_ns / 2);
      clk_core = ~clk_core;
      ring_clk = ~ring_clk;
    end
  end

  // PATTERN
  function automatic void make_patterns();
    logic [15:0] lfsr;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F3D);
      for (int bit_index = 0; bit_index < LONGEST + PATTERN; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
      end
    end
  endfunction

  // Shifts after which the chain's output follows its input in either polarity, or -1
  function automatic int found_delay(int chain);
    for (int delay = 1; delay < LONGEST; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1'b1;
        for (int k = delay; k < delay + PATTERN && match; k++) begin
          match = seen[chain][k] === (pattern[chain][k - delay] ^ flip[0]);
        end
        if (match) return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("lengths=%s", lengths) || !$value$plusargs("inverted=%b", polarity)) begin
      $fatal(1, "no +lengths or +inverted");
    end
    begin
      automatic int chain = 0;
      automatic int value = 0;
      foreach (lengths[i]) begin
        if (lengths[i] == ",") begin
          length[chain++] = value;
          value = 0;
        end else begin
          value = value * 10 + (lengths[i] - "0");
        end
      end
      length[chain++] = value;
      if (chain != CHAINS) $fatal(1, "+lengths names %0d chains, not %0d", chain, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] >= LONGEST) begin
        $fatal(1, "chain %0d: length %0d is out of range", chain, length[chain]);
      end
      inverted[chain] = polarity[chain];
      cycles = length[chain] + PATTERN > cycles ? length[chain] + PATTERN : cycles;
    end
    make_patterns();

    // SHIFT MODE
    // Every flop and clock-gate latch starts unknown, and the resets stay released
    idle_inputs();
    rst_core_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n     = 1'b0;
    test_mode  = 1'b1;
    scan_en    = 1'b1;

    // SHIFT
    // Inputs change and outputs are sampled at the falling edge, half a period from either capture
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain]     = pattern[chain][cycle];
      end
    end

    // COMPARE
    begin
      automatic int unknown = 0;
      automatic int total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int cycle = 0; cycle < length[chain]; cycle++) begin
          unknown += $isunknown(seen[chain][cycle]);
          total++;
        end
      end
      $display("%0d of %0d scan_out samples unknown before the pattern arrived", unknown, total);
    end

    // The bit put on scan_in at the falling edge of cycle k is sampled on scan_out at that of k + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      for (int cycle = length[chain]; cycle < length[chain] + PATTERN; cycle++) begin
        if (seen[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) wrong++;
      end
      if (wrong == 0) begin
        $display("chain %2d  %4d flops  %0d bits out as shifted in", chain, length[chain], PATTERN);
      end else begin
        $error("chain %2d  %4d flops  %0d of %0d bits wrong, pattern out after %0d shifts (-1: never)",
               chain, length[chain], wrong, PATTERN, found_delay(chain));
        failed++;
      end
    end

    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule

// Shifts a marked pattern through the eight scan chains of the netlist at the shift period.
`timescale 1ns/1ps

module scan_flush_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 40.0;
  localparam int MARKER_BITS = 16;
  localparam int MARGIN = 96;                  // marker plus 80 bits of 0011

  // CHAIN LENGTHS
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[c])
      longest = (CHAIN_LENGTH[c] > longest) ? CHAIN_LENGTH[c] : longest;
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + MARGIN;

  `include "asyut_l2_ports.svh"

  // SHIFT MODE
  // The tester holds the reset pins inactive, which reach the flops directly in scan mode.
  initial begin
    rst_n = 1;
    cfg_rst_n = 1;
    jtag_trst_n = 1;
    scan_mode = 1;
    scan_en = 1;
  end

  // PATTERN
  // Each chain gets its own marker, so that two crossed chains can't pass, followed by 0011.
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    return {8'hE8, 4'(chain), 4'(~chain)};
  endfunction

  function automatic logic pattern(int chain, int bit_index);
    if (bit_index < MARKER_BITS)
      return marker(chain)[MARKER_BITS - 1 - bit_index];
    return ((bit_index - MARKER_BITS) % 4) >= 2;
  endfunction

  // SHIFT
  // Only clk toggles. cfg_clk and jtag_tck stay low, so a chain flop that misses the clock mux
  // in scan mode breaks its chain here.
  initial begin
    #(SHIFT_PERIOD_NS);
    forever begin
      clk = 1;
      #(SHIFT_PERIOD_NS / 2);
      clk = 0;
      #(SHIFT_PERIOD_NS / 2);
    end
  end

  // scan_out is sampled and scan_in driven halfway between rising edges, so after n edges the
  // sample shows the bit driven n samples earlier.
  logic [CHAINS-1:0] captured [CYCLES];

  initial begin
    #(SHIFT_PERIOD_NS / 2);
    for (int t = 0; t < CYCLES; t++) begin
      captured[t] = scan_out;
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = pattern(c, t);
      #(SHIFT_PERIOD_NS);
    end
    check_chains();
    $finish;
  end

  // CHECK
  // The shift length is the first sample at which the chain's marker appears. From there on every
  // sample must be the pattern, with no unknown bit.
  function automatic int shift_length(int chain);
    for (int t = 0; t + MARKER_BITS <= CYCLES; t++) begin
      bit found = 1;
      for (int i = 0; i < MARKER_BITS && found; i++)
        found = (captured[t + i][chain] === (pattern(chain, i) ^ CHAIN_INVERTED[chain]));
      if (found)
        return t;
    end
    return -1;
  endfunction

  task automatic check_chains();
    int failed_chains = 0;
    for (int c = 0; c < CHAINS; c++) begin
      int length = shift_length(c);
      int mismatches = 0;
      int unknowns = 0;
      if (length >= 0) begin
        for (int t = length; t < CYCLES; t++) begin
          if ($isunknown(captured[t][c]))
            unknowns++;
          else if (captured[t][c] !== (pattern(c, t - length) ^ CHAIN_INVERTED[c]))
            mismatches++;
        end
      end
      if (length == CHAIN_LENGTH[c] && CHAIN_LENGTH[c] > 0 && mismatches == 0 && unknowns == 0) begin
        $display("chain %0d: traced %0d, shifted %0d, PASS", c, CHAIN_LENGTH[c], length);
      end else begin
        failed_chains++;
        if (length < 0)
          $error("chain %0d: traced %0d, marker never seen at scan_out[%0d], FAIL", c, CHAIN_LENGTH[c], c);
        else
          $error("chain %0d: traced %0d, shifted %0d, %0d wrong and %0d unknown bits after it, FAIL",
                 c, CHAIN_LENGTH[c], length, mismatches, unknowns);
      end
    end
    if (failed_chains == 0)
      $display("SCAN FLUSH PASS: %0d chains, %0d shift cycles", CHAINS, CYCLES);
    else
      $error("SCAN FLUSH FAIL: %0d of %0d chains", failed_chains, CHAINS);
  endtask

endmodule

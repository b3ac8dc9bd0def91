// Testbench of Asyut-L2 for the clock-gating cases that the main bench does not reach.
`timescale 1ns/1ps

module asyut_gating_tb;
  import asyut_tb_pkg::*;

  // BENCH SETTINGS
  // Read by the shared body: the bench's name in the failure message and the limits of its waits.
  localparam string BENCH_NAME = "gating";
  localparam int ANSWER_LIMIT = 20000;  // edges that one answer, acceptance or checkpoint may take
  localparam int DRAIN_LIMIT = 30000;   // edges that the ports may take to drain

  `include "asyut_bench_body.svh"

  // BENCH REPORT
  // Printed by finish_run after the shared CHECK lines and before the verdict.
  function automatic void report_bench();
`ifdef GATING_PORTS_ONLY
    $display("CASES not counted: the gating contract and the case monitor are not bound in a ports-only build");
`else
    asyut_gating_pkg::report_cases();
`endif
  endfunction

  `include "asyut_gating_runs.svh"

endmodule

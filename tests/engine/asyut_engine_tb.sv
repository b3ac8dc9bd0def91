// Testbench of Asyut-L2 for the error paths, the copies outside the banks and the miss order of the engines.
`timescale 1ns/1ps

module asyut_engine_tb;
  import asyut_tb_pkg::*;

  // BENCH SETTINGS
  // Read by the shared body: the bench's name in the failure message and the limits of its waits.
  localparam string BENCH_NAME = "engine";
  localparam int ANSWER_LIMIT = 3000;  // edges that one answer, acceptance or checkpoint may take
  localparam int DRAIN_LIMIT = 20000;  // edges that the ports may take to drain

  `include "asyut_bench_body.svh"

  // BENCH REPORT
  // Printed by finish_run after the shared CHECK lines and before the verdict.
  function automatic void report_bench();
    // the engine bench prints nothing beyond the shared CHECK lines
  endfunction

  `include "asyut_engine_runs.svh"

endmodule

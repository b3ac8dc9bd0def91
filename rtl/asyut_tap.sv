// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST data register.
module asyut_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic bist_start_toggle,
  input  logic bist_done_toggle,
  input  logic bist_running,
  input  logic bist_passed,
  input  logic bist_refused,
  input  logic [20:0] bist_fail_map
);
endmodule

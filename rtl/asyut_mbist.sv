// March memory BIST engine for the bank macros and the victim buffer.
module asyut_mbist import asyut_pkg::*; #(
  parameter int PIPELINES = 4,
  localparam int SLOTS = BANKS / PIPELINES
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic start_toggle,
  output logic done_toggle,
  output logic running,
  output logic passed,
  output logic refused,
  output logic [20:0] fail_map,
  output logic close_ports,
  input  logic quiet,
  input  logic any_dirty,
  output bist_command_t [PIPELINES-1:0] pipe_command,
  output logic [PIPELINES-1:0][SLOTS-1:0] pipe_select,
  input  logic [PIPELINES-1:0][SLOTS-1:0][4:0] pipe_fail,
  output bist_command_t vb_command,
  output logic vb_select,
  input  logic vb_fail,
  output logic clear_state,
  output logic active
);
endmodule

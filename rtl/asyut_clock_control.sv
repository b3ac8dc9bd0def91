// Root clock gates and the enable flops that load them a cycle ahead.
module asyut_clock_control #(
  parameter int PIPELINES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic [3:0] core_req_valid,
  input  logic [3:0] core_req_ready,
  input  logic [3:0][1:0] core_req_bank,
  input  logic [3:0] port_busy,
  input  logic [3:0][3:0] port_queue_banks,
  input  logic [3:0] bank_busy,
  input  logic ckpt_busy,
  input  logic bist_active,
  input  logic memory_busy,
  input  logic victim_busy,
  output logic [3:0] port_clk,
  output logic [PIPELINES-1:0] pipe_clk,
  output logic [3:0] state_clk,
  output logic memory_clk,
  output logic victim_clk,
  output logic bist_clk
);
endmodule

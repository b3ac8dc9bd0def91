// Core port with its request queue, in-order response buffer and output register.
module asyut_port import asyut_pkg::*; #(
  parameter int PIPELINES = 4,
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [31:0] req_addr,
  input  logic [63:0] req_wdata,
  input  logic [7:0] req_be,
  output logic rsp_valid,
  output logic [63:0] rsp_rdata,
  output logic [1:0] rsp_status,
  input  logic open,
  output logic head_valid,
  output request_t head,
  input  logic head_taken,
  input  logic [PIPELINES-1:0] rsp_in_valid,
  input  response_t [PIPELINES-1:0] rsp_in,
  output logic busy,
  output logic idle,
  output logic [3:0] queue_banks
);
endmodule

// Request crossbar with a round-robin arbiter for each bank pipeline.
module asyut_request_xbar import asyut_pkg::*; #(
  parameter int PIPELINES = 4
) (
  input  logic [PIPELINES-1:0] pipe_clk,
  input  logic rst_n,
  input  logic [3:0] head_valid,
  input  request_t [3:0] head,
  output logic [3:0] head_taken,
  input  logic [PIPELINES-1:0][3:0] pipe_accept,
  output logic [PIPELINES-1:0] pipe_req_valid,
  output request_t [PIPELINES-1:0] pipe_req
);
endmodule

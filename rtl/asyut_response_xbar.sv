// Response crossbar that returns each pipeline's response to its port.
module asyut_response_xbar import asyut_pkg::*; #(
  parameter int PIPELINES = 4
) (
  input  logic [PIPELINES-1:0] pipe_rsp_valid,
  input  response_t [PIPELINES-1:0] pipe_rsp,
  output logic [3:0][PIPELINES-1:0] port_rsp_valid,
  output response_t [3:0][PIPELINES-1:0] port_rsp
);
endmodule

// Response crossbar that returns each pipeline's response to its port.
module asyut_response_xbar import asyut_pkg::*; #(
  parameter int PIPELINES = 4
) (
  input  logic [PIPELINES-1:0] pipe_rsp_valid,
  input  response_t [PIPELINES-1:0] pipe_rsp,
  output logic [3:0][PIPELINES-1:0] port_rsp_valid,
  output response_t [3:0][PIPELINES-1:0] port_rsp
);

  // Every port sees every pipeline's response register, and a valid strobe only for its own.
  for (genvar p = 0; p < 4; p++) begin : g_port
    for (genvar k = 0; k < PIPELINES; k++) begin : g_pipe
      assign port_rsp_valid[p][k] = pipe_rsp_valid[k] & (pipe_rsp[k].port == 2'(p));
      assign port_rsp[p][k] = pipe_rsp[k];
    end
  end

endmodule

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

  logic [PIPELINES-1:0][3:0] grant;

  for (genvar k = 0; k < PIPELINES; k++) begin : g_arbiter
    logic [3:0] candidate;
    logic [1:0] first_port;                 // port with the highest priority
    logic [1:0] winner;

    // CANDIDATES
    always_comb begin
      for (int p = 0; p < 4; p++) begin
        candidate[p] = head_valid[p]
                     & ((int'(bank_of(head[p].addr)) % PIPELINES) == k)
                     & pipe_accept[k][p];
      end
    end

    // ROUND ROBIN FROM FIRST_PORT
    always_comb begin
      grant[k] = '0;
      winner = first_port;
      for (int i = 3; i >= 0; i--) begin
        if (candidate[first_port + 2'(i)]) begin
          winner = first_port + 2'(i);
        end
      end
      grant[k][winner] = candidate[winner];
    end

    always_ff @(posedge pipe_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        first_port <= '0;
      end else if (|candidate) begin
        first_port <= winner + 1'b1;
      end
    end

    // REQUEST TO THE X STAGE
    always_comb begin
      pipe_req[k] = '0;
      for (int p = 0; p < 4; p++) begin
        if (grant[k][p]) begin
          pipe_req[k] = pipe_req[k] | head[p];
        end
      end
    end

    assign pipe_req_valid[k] = |candidate;
  end

  // DEQUEUE AT THE PORTS
  always_comb begin
    head_taken = '0;
    for (int k = 0; k < PIPELINES; k++) begin
      head_taken = head_taken | grant[k];
    end
  end

endmodule

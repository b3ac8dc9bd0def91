// Two-flop synchronizer for a level from another clock domain.
module asyut_sync #(
  parameter logic RESET_VALUE = 1'b0,
  parameter bit HAS_RESET = 1'b1               // 0: the stages follow d alone and rst_n is not read
) (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic rst_n,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic d,
  output logic q
);

  logic [1:0] stage;

  if (HAS_RESET) begin : g_reset
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage <= {2{RESET_VALUE}};
      end else begin
        stage <= {stage[0], d};
      end
    end
  end else begin : g_free
    always_ff @(posedge clk) begin
      stage <= {stage[0], d};
    end
  end

  assign q = stage[1];

endmodule

// Reset synchronizer that releases its domain's reset on a clock edge.
module asyut_reset_sync #(
  parameter bit SYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  if (SYNC_ASSERT) begin : g_sync_assert
    // The pin is sampled like data, so assertion is synchronous as well as release. A reset of one
    // domain then never clears a register of a related domain inside its setup window.
    always_ff @(posedge clk) begin
      stage <= {stage[0], rst_n_in};
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end

  // Scan mode bypasses the synchronizer so that the tester controls the reset directly. The bypass is a
  // mux cell of its own, because synthesis had merged it into logic that read the pin again, and the
  // pin then reached the domain's registers through gates that only a proof shows to be masked.
  sg13g2_mux2_2 u_bypass (
    .A0(stage[1]),
    .A1(rst_n_in),
    .S(scan_mode),
    .X(rst_n_out)
  );

endmodule

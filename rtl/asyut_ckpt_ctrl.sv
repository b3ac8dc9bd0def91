// Checkpoint controller: four-phase handshake, drain, commit and rollback broadcast.
module asyut_ckpt_ctrl import asyut_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic ckpt_req,
  input  logic ckpt_rollback,
  output logic ckpt_ack,
  output logic ckpt_failed,
  output logic ckpt_vb_full,
  output logic ckpt_error,
  output logic ckpt_lost,
  input  logic [3:0] port_idle,
  input  logic [3:0] parked_ports,
  input  logic vb_full,
  input  logic error_recoverable,
  input  logic error_speculative,
  input  logic error_lost,
  input  logic bist_close,
  output logic [3:0] port_open,
  output logic apply_commit,
  output logic apply_rollback,
  output logic [BANKS-1:0] bank_apply_commit,
  output logic [BANKS-1:0] bank_apply_rollback,
  output logic drop_speculative_victims,
  output logic victims_committed,
  output logic vb_commit_now,
  output logic vb_rollback_now,
  output logic busy
);

  logic armed;                              // ckpt_req seen low since the last operation
  logic draining;
  logic rollback_operation;
  logic converted;                          // a commit turned into a rollback by an error
  logic start;
  logic apply;
  logic commit_error;
  logic convert;
  logic rollback_effective;
  logic early_commit;
  logic apply_as_rollback;
  logic speculative_error_held;             // an error on Speculative data seen since the last rollback
  logic speculative_error;

  // OPERATION DECODE
  // An error on Speculative data is held, as ckpt_error is, until a rollback is applied. A commit
  // that starts while it is held, or meets it during the drain, comes from the epoch that met the
  // error, so it fails, whenever the controller raised ckpt_req. Only an error in Speculative data
  // fails a commit.
  assign speculative_error = error_speculative | speculative_error_held;
  assign start = ckpt_req & armed & ~draining & ~ckpt_ack;
  assign apply = draining & (&port_idle);
  assign commit_error = ((draining & ~rollback_operation) | (start & ~ckpt_rollback)) & speculative_error;
  assign convert = commit_error & ~victims_committed;
  assign rollback_effective = rollback_operation | convert;
  assign early_commit = draining & ~rollback_effective & ~victims_committed & (|parked_ports) & vb_full;

  // Start is low whenever apply is high, so the apply terms leave it out. The apply registers then
  // take nothing from the checkpoint pins.
  assign apply_as_rollback = rollback_operation | (speculative_error & ~victims_committed);

  // HANDSHAKE AND DRAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      draining <= 1'b0;
      rollback_operation <= 1'b0;
      converted <= 1'b0;
      ckpt_ack <= 1'b0;
      ckpt_failed <= 1'b0;
    end else begin
      armed <= (armed & ~start) | ~ckpt_req;
      draining <= start | (draining & ~apply);
      if (start) begin
        rollback_operation <= ckpt_rollback | convert;
        converted <= convert;
      end else if (convert) begin
        rollback_operation <= 1'b1;
        converted <= 1'b1;
      end
      ckpt_ack <= apply | (ckpt_ack & ~armed);
      ckpt_failed <= (apply & (converted | convert)) | (ckpt_failed & ~armed);
    end
  end

  // The ports close at the edge that starts the operation. Each port ANDs port_open into its
  // registered ready, so no request is accepted at the next edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_open <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        port_open[p] <= ~(start | (draining & ~apply) | parked_ports[p] | bist_close);
      end
    end
  end

  // BROADCASTS TO THE BANKS AND THE VICTIM BUFFER
  // The rollback pulse to the victim buffer leaves one edge after the start, once busy has opened
  // the buffer's clock. A commit turned into a rollback sends it at the conversion.
  // Each bank's line state takes its own copy of the apply pulses, placed beside its flops, so
  // that no single register drives the whole fan-out across the spine.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apply_commit <= 1'b0;
      apply_rollback <= 1'b0;
      bank_apply_commit <= '0;
      bank_apply_rollback <= '0;
      drop_speculative_victims <= 1'b0;
      victims_committed <= 1'b0;
      vb_commit_now <= 1'b0;
      vb_rollback_now <= 1'b0;
    end else begin
      apply_commit <= apply & ~apply_as_rollback;
      apply_rollback <= apply & apply_as_rollback;
      bank_apply_commit <= {BANKS{apply & ~apply_as_rollback}};
      bank_apply_rollback <= {BANKS{apply & apply_as_rollback}};
      drop_speculative_victims <= draining & ~apply & rollback_effective;
      victims_committed <= draining & ~apply & ~rollback_effective & (victims_committed | early_commit);
      vb_commit_now <= early_commit | (apply & ~rollback_effective & ~victims_committed);
      vb_rollback_now <= draining & rollback_effective & ~drop_speculative_victims;
    end
  end

  // ERROR AND STATUS FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ckpt_error <= 1'b0;
      speculative_error_held <= 1'b0;
      ckpt_lost <= 1'b0;
      ckpt_vb_full <= 1'b0;
    end else begin
      ckpt_error <= (ckpt_error | error_recoverable) & ~(apply & rollback_effective);
      speculative_error_held <= speculative_error & ~(apply & rollback_effective);
      ckpt_lost <= ckpt_lost | error_lost | (commit_error & victims_committed);
      ckpt_vb_full <= |parked_ports;
    end
  end

  assign busy = draining;

  // CHECKS
  apply_terms: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !apply || (!start && apply_as_rollback == rollback_effective));
  bank_copies: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    bank_apply_commit == {BANKS{apply_commit}} && bank_apply_rollback == {BANKS{apply_rollback}});

endmodule

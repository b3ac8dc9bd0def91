// Checkpoint controller: four-phase handshake, drain, commit and rollback broadcast.
module asyut_ckpt_ctrl (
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
  input  logic error_lost,
  input  logic bist_close,
  output logic [3:0] port_open,
  output logic apply_commit,
  output logic apply_rollback,
  output logic drop_speculative_victims,
  output logic victims_committed,
  output logic vb_commit_now,
  output logic vb_rollback_now,
  output logic busy
);
endmodule

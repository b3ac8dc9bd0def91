// Victim buffer: eight speculative or committed lines in one 64x64 macro, codes in flops.
module asyut_victim_buffer import asyut_pkg::*; #(
  parameter int PIPELINES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic [VB_LINES-1:0][1:0] entry_state,
  output logic [VB_LINES-1:0][LINE_BITS-1:0] entry_line,
  output logic full,
  input  logic [PIPELINES-1:0] reserve_valid,
  output logic [PIPELINES-1:0] reserve_ready,
  input  logic [PIPELINES-1:0] push_valid,
  input  logic [PIPELINES-1:0][LINE_BITS-1:0] push_line,
  input  logic [PIPELINES-1:0][63:0] push_data,
  input  logic [PIPELINES-1:0][CODE_BITS-1:0] push_code,
  input  logic [PIPELINES-1:0] push_last,
  output logic [PIPELINES-1:0] push_ready,
  input  logic push_committed,
  input  logic [PIPELINES-1:0] fetch_valid,
  input  logic [PIPELINES-1:0][2:0] fetch_entry,
  output logic [PIPELINES-1:0] fetch_ready,
  output logic [PIPELINES-1:0] fill_valid,
  output logic [PIPELINES-1:0][63:0] fill_data,
  output logic [PIPELINES-1:0][CODE_BITS-1:0] fill_code,
  output logic [PIPELINES-1:0] fill_last,
  output logic [PIPELINES-1:0] fill_speculative,
  input  logic commit_now,
  input  logic rollback_now,
  output logic drain_valid,
  output logic [LINE_BITS-1:0] drain_line,
  output logic [63:0] drain_data,
  output logic drain_last,
  input  logic drain_ready,
  input  logic drain_done,
  input  logic drain_error,
  input  bist_command_t bist,
  input  logic bist_select,
  output logic bist_fail,
  output logic busy
);
  asyut_sram_64x64 u_data_ram (
    .clk(clk), .enable(1'b0), .write(1'b0), .read(1'b0), .addr('0), .wdata('0), .mask('0), .rdata(),
    .bist_enable(1'b0), .bist_memory_enable(1'b0), .bist_write(1'b0), .bist_read(1'b0),
    .bist_addr('0), .bist_wdata('0), .bist_mask('0)
  );

endmodule

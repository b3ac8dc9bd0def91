// Bank pipeline: stages X to E, line state, miss queue and miss engine of one or two banks.
module asyut_bank_pipe import asyut_pkg::*; #(
  parameter int PIPELINES = 4,
  parameter int INDEX = 0,
  localparam int SLOTS = BANKS / PIPELINES
) (
  input  logic clk,
  input  logic [SLOTS-1:0] state_clk,
  input  logic rst_n,
  input  logic req_valid,
  input  request_t req,
  output logic [3:0] accept,
  output logic rsp_valid,
  output response_t rsp,
  output logic [SLOTS-1:0] bank_busy,
  output logic [SLOTS-1:0] bank_dirty,
  output logic [3:0] parked_ports,
  input  logic apply_commit,
  input  logic apply_rollback,
  input  logic drop_speculative_victims,
  input  logic [VB_LINES-1:0][1:0] vb_entry_state,
  input  logic [VB_LINES-1:0][LINE_BITS-1:0] vb_entry_line,
  input  logic vb_full,
  output logic vb_reserve_valid,
  input  logic vb_reserve_ready,
  output logic vb_push_valid,
  output logic [LINE_BITS-1:0] vb_push_line,
  output logic [63:0] vb_push_data,
  output logic [CODE_BITS-1:0] vb_push_code,
  output logic vb_push_last,
  input  logic vb_push_ready,
  output logic vb_fetch_valid,
  output logic [2:0] vb_fetch_entry,
  input  logic vb_fetch_ready,
  input  logic vb_fill_valid,
  input  logic [63:0] vb_fill_data,
  input  logic [CODE_BITS-1:0] vb_fill_code,
  input  logic vb_fill_last,
  input  logic vb_fill_speculative,
  output logic mem_read_valid,
  output logic [LINE_BITS-1:0] mem_read_line,
  input  logic mem_read_ready,
  input  logic mem_fill_valid,
  input  logic [63:0] mem_fill_data,
  input  logic mem_fill_last,
  input  logic mem_fill_error,
  output logic wb_push_valid,
  output logic [LINE_BITS-1:0] wb_push_line,
  output logic [63:0] wb_push_data,
  output logic wb_push_last,
  input  logic wb_push_ready,
  input  logic [WB_LINES-1:0] wb_entry_valid,
  input  logic [WB_LINES-1:0][LINE_BITS-1:0] wb_entry_line,
  output bank_events_t events,
  output logic error_recoverable,
  output logic error_lost,
  input  inject_t inject,
  output logic inject_done,
  input  bist_command_t bist,
  input  logic [SLOTS-1:0] bist_select,
  output logic [SLOTS-1:0][4:0] bist_fail,
  input  logic bist_clear_state
);
  // MACROS OF EACH BANK SERVED
  for (genvar j = 0; j < SLOTS; j++) begin : g_bank
    asyut_sram_64x64 u_tag_ram (
      .clk(clk), .enable(1'b0), .write(1'b0), .read(1'b0), .addr('0), .wdata('0), .mask('0), .rdata(),
      .bist_enable(1'b0), .bist_memory_enable(1'b0), .bist_write(1'b0), .bist_read(1'b0),
      .bist_addr('0), .bist_wdata('0), .bist_mask('0)
    );

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      asyut_sram_512x64 u_data_ram (
        .clk(clk), .enable(1'b0), .write(1'b0), .read(1'b0), .addr('0), .wdata('0), .mask('0), .rdata(),
        .bist_enable(1'b0), .bist_memory_enable(1'b0), .bist_write(1'b0), .bist_read(1'b0),
        .bist_addr('0), .bist_wdata('0), .bist_mask('0)
      );

      asyut_sram_512x16 u_code_ram (
        .clk(clk), .enable(1'b0), .write(1'b0), .read(1'b0), .addr('0), .wdata('0), .mask('0), .rdata(),
        .bist_enable(1'b0), .bist_memory_enable(1'b0), .bist_write(1'b0), .bist_read(1'b0),
        .bist_addr('0), .bist_wdata('0), .bist_mask('0)
      );
    end
  end

endmodule

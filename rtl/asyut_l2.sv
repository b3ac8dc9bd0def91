// Asyut-L2, the checkpointed 32 KB shared L2 cache of the quad-core controller.

// A configuration's design file may set the pipeline count; two otherwise
`ifndef ASYUT_PIPELINES
`define ASYUT_PIPELINES 2
`endif

module asyut_l2 import asyut_pkg::*; #(
  parameter int PIPELINES = `ASYUT_PIPELINES
) (
  // CLOCKS AND RESETS
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_clk,
  input  logic cfg_rst_n,

  // CORE PORTS
  input  logic [3:0] core_req_valid,
  output logic [3:0] core_req_ready,
  input  logic [3:0] core_req_write,
  input  logic [3:0][31:0] core_req_addr,
  input  logic [3:0][63:0] core_req_wdata,
  input  logic [3:0][7:0] core_req_be,
  output logic [3:0] core_rsp_valid,
  output logic [3:0][63:0] core_rsp_rdata,
  output logic [3:0][1:0] core_rsp_status,

  // CHECKPOINT HANDSHAKE
  input  logic ckpt_req,
  input  logic ckpt_rollback,
  output logic ckpt_ack,
  output logic ckpt_failed,
  output logic ckpt_vb_full,
  output logic ckpt_error,
  output logic ckpt_lost,

  // MEMORY MASTER
  output logic [1:0] m_axi_awid,
  output logic [31:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [63:0] m_axi_wdata,
  output logic [7:0] m_axi_wstrb,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  output logic [1:0] m_axi_arid,
  output logic [31:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [1:0] m_axi_rid,
  input  logic [63:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // CONTROL PORT
  input  logic [11:0] s_axil_awaddr,
  input  logic s_axil_awvalid,
  output logic s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0] s_axil_wstrb,
  input  logic s_axil_wvalid,
  output logic s_axil_wready,
  output logic [1:0] s_axil_bresp,
  output logic s_axil_bvalid,
  input  logic s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic s_axil_arvalid,
  output logic s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0] s_axil_rresp,
  output logic s_axil_rvalid,
  input  logic s_axil_rready,

  // JTAG
  input  logic jtag_tck,
  input  logic jtag_trst_n,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  output logic jtag_tdo,

  // SCAN
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  localparam int SLOTS = BANKS / PIPELINES;

  // CLOCK MUX AND RESET SYNCHRONIZERS
  logic control_clk;
  logic core_reset_n;
  logic control_reset_n;
  logic tap_reset_n;

  asyut_clock_mux u_cfg_clock_mux (
    .clk_functional(cfg_clk),
    .clk_test(clk),
    .select_test(scan_mode),
    .clk_out(control_clk)
  );

  asyut_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(core_reset_n)
  );

  asyut_reset_sync u_control_reset_sync (
    .clk(control_clk),
    .rst_n_in(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(control_reset_n)
  );

  // The TAP's domain is asynchronous to the others, so its reset asserts at once, as IEEE 1149.1 expects
  asyut_reset_sync #(.SYNC_ASSERT(1'b0)) u_tap_reset_sync (
    .clk(jtag_tck),
    .rst_n_in(jtag_trst_n),
    .scan_mode(scan_mode),
    .rst_n_out(tap_reset_n)
  );

  // SCAN OUTPUTS, TIED UNTIL THE CHAINS ARE STITCHED
  assign scan_out = '0;

  // CLOCK GATING
  logic [3:0] port_clk;
  logic [PIPELINES-1:0] pipe_clk;
  logic [BANKS-1:0] state_clk;
  logic memory_clk;
  logic victim_clk;
  logic bist_clk;
  logic [3:0] port_busy;
  logic [3:0][BANKS-1:0] port_queue_banks;
  logic [BANKS-1:0] bank_busy;
  logic ckpt_busy;
  logic bist_active;
  logic memory_busy;
  logic victim_busy;
  logic victim_draining;
  logic [PIPELINES-1:0] engine_busy;
  logic [3:0][1:0] core_req_bank;

  for (genvar p = 0; p < 4; p++) begin : g_req_bank
    assign core_req_bank[p] = core_req_addr[p][7:6];
  end

  asyut_clock_control #(.PIPELINES(PIPELINES)) u_clock_control (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .core_req_valid(core_req_valid),
    .core_req_ready(core_req_ready),
    .core_req_bank(core_req_bank),
    .port_busy(port_busy),
    .port_queue_banks(port_queue_banks),
    .bank_busy(bank_busy),
    .ckpt_busy(ckpt_busy),
    .bist_active(bist_active),
    .memory_busy(memory_busy),
    .victim_busy(victim_busy),
    .victim_draining(victim_draining),
    .engine_busy(engine_busy),
    .port_clk(port_clk),
    .pipe_clk(pipe_clk),
    .state_clk(state_clk),
    .memory_clk(memory_clk),
    .victim_clk(victim_clk),
    .bist_clk(bist_clk)
  );

  // CHECKPOINT CONTROLLER
  logic [3:0] port_open;
  logic [3:0] port_idle;
  logic [3:0] parked_ports;
  logic [PIPELINES-1:0][3:0] pipe_parked_ports;
  logic apply_commit;
  logic apply_rollback;
  logic [BANKS-1:0] bank_apply_commit;
  logic [BANKS-1:0] bank_apply_rollback;
  logic drop_speculative_victims;
  logic victims_committed;
  logic vb_commit_now;
  logic vb_rollback_now;
  logic vb_full;
  logic [PIPELINES-1:0] pipe_error_recoverable;
  logic [PIPELINES-1:0] pipe_error_speculative;
  logic [PIPELINES-1:0] pipe_error_lost;
  logic memory_error_lost;
  logic bist_close;
  logic [BANKS-1:0] bank_dirty;

  always_comb begin
    parked_ports = '0;
    for (int k = 0; k < PIPELINES; k++) begin
      parked_ports = parked_ports | pipe_parked_ports[k];
    end
  end

  asyut_ckpt_ctrl u_ckpt_ctrl (
    .clk(clk),
    .rst_n(core_reset_n),
    .ckpt_req(ckpt_req),
    .ckpt_rollback(ckpt_rollback),
    .ckpt_ack(ckpt_ack),
    .ckpt_failed(ckpt_failed),
    .ckpt_vb_full(ckpt_vb_full),
    .ckpt_error(ckpt_error),
    .ckpt_lost(ckpt_lost),
    .port_idle(port_idle),
    .parked_ports(parked_ports),
    .vb_full(vb_full),
    .error_recoverable(|pipe_error_recoverable),
    .error_speculative(|pipe_error_speculative),
    .error_lost((|pipe_error_lost) | memory_error_lost),
    .bist_close(bist_close),
    .port_open(port_open),
    .apply_commit(apply_commit),
    .apply_rollback(apply_rollback),
    .bank_apply_commit(bank_apply_commit),
    .bank_apply_rollback(bank_apply_rollback),
    .drop_speculative_victims(drop_speculative_victims),
    .victims_committed(victims_committed),
    .vb_commit_now(vb_commit_now),
    .vb_rollback_now(vb_rollback_now),
    .busy(ckpt_busy)
  );

  // PORTS AND CROSSBARS
  logic [3:0] head_valid;
  request_t [3:0] head;
  logic [3:0] head_taken;
  logic [PIPELINES-1:0][3:0] pipe_accept;
  logic [PIPELINES-1:0] pipe_req_valid;
  request_t [PIPELINES-1:0] pipe_req;
  logic [PIPELINES-1:0] pipe_rsp_valid;
  response_t [PIPELINES-1:0] pipe_rsp;
  logic [3:0][PIPELINES-1:0] port_rsp_valid;
  response_t [3:0][PIPELINES-1:0] port_rsp;

  for (genvar p = 0; p < 4; p++) begin : g_port
    asyut_port #(.PIPELINES(PIPELINES), .INDEX(p)) u_port (
      .clk(clk),
      .gated_clk(port_clk[p]),
      .rst_n(core_reset_n),
      .req_valid(core_req_valid[p]),
      .req_ready(core_req_ready[p]),
      .req_write(core_req_write[p]),
      .req_addr(core_req_addr[p]),
      .req_wdata(core_req_wdata[p]),
      .req_be(core_req_be[p]),
      .rsp_valid(core_rsp_valid[p]),
      .rsp_rdata(core_rsp_rdata[p]),
      .rsp_status(core_rsp_status[p]),
      .open(port_open[p]),
      .head_valid(head_valid[p]),
      .head(head[p]),
      .head_taken(head_taken[p]),
      .rsp_in_valid(port_rsp_valid[p]),
      .rsp_in(port_rsp[p]),
      .busy(port_busy[p]),
      .idle(port_idle[p]),
      .queue_banks(port_queue_banks[p])
    );
  end

  asyut_request_xbar #(.PIPELINES(PIPELINES)) u_request_xbar (
    .pipe_clk(pipe_clk),
    .rst_n(core_reset_n),
    .head_valid(head_valid),
    .head(head),
    .head_taken(head_taken),
    .pipe_accept(pipe_accept),
    .pipe_req_valid(pipe_req_valid),
    .pipe_req(pipe_req)
  );

  asyut_response_xbar #(.PIPELINES(PIPELINES)) u_response_xbar (
    .pipe_rsp_valid(pipe_rsp_valid),
    .pipe_rsp(pipe_rsp),
    .port_rsp_valid(port_rsp_valid),
    .port_rsp(port_rsp)
  );

  // VICTIM BUFFER AND MEMORY INTERFACE SIGNALS
  logic [VB_LINES-1:0][1:0] vb_entry_state;
  logic [VB_LINES-1:0][LINE_BITS-1:0] vb_entry_line;
  logic [PIPELINES-1:0] vb_reserve_valid;
  logic [PIPELINES-1:0] vb_reserve_ready;
  logic [PIPELINES-1:0] vb_push_valid;
  logic [PIPELINES-1:0][LINE_BITS-1:0] vb_push_line;
  logic [PIPELINES-1:0][63:0] vb_push_data;
  logic [PIPELINES-1:0][CODE_BITS-1:0] vb_push_code;
  logic [PIPELINES-1:0] vb_push_last;
  logic [PIPELINES-1:0] vb_push_ready;
  logic [PIPELINES-1:0] vb_fetch_valid;
  logic [PIPELINES-1:0][2:0] vb_fetch_entry;
  logic [PIPELINES-1:0] vb_fetch_ready;
  logic [PIPELINES-1:0] vb_fill_valid;
  logic [PIPELINES-1:0][63:0] vb_fill_data;
  logic [PIPELINES-1:0][CODE_BITS-1:0] vb_fill_code;
  logic [PIPELINES-1:0] vb_fill_last;
  logic [PIPELINES-1:0] vb_fill_speculative;
  logic [PIPELINES-1:0] mem_read_valid;
  logic [PIPELINES-1:0][LINE_BITS-1:0] mem_read_line;
  logic [PIPELINES-1:0] mem_read_ready;
  logic [PIPELINES-1:0] mem_fill_valid;
  logic [PIPELINES-1:0][63:0] mem_fill_data;
  logic [PIPELINES-1:0] mem_fill_last;
  logic [PIPELINES-1:0] mem_fill_error;
  logic [PIPELINES-1:0] wb_push_valid;
  logic [PIPELINES-1:0][LINE_BITS-1:0] wb_push_line;
  logic [PIPELINES-1:0][63:0] wb_push_data;
  logic [PIPELINES-1:0] wb_push_last;
  logic [PIPELINES-1:0] wb_push_ready;
  logic [WB_LINES-1:0] wb_entry_valid;
  logic [WB_LINES-1:0][LINE_BITS-1:0] wb_entry_line;
  logic drain_valid;
  logic [LINE_BITS-1:0] drain_line;
  logic [63:0] drain_data;
  logic drain_last;
  logic drain_ready;
  logic drain_done;
  logic drain_error;
  logic writeback_event;

  // CONTROL REGISTER SIGNALS
  inject_t inject;
  logic [PIPELINES-1:0] inject_done;
  bank_events_t [PIPELINES-1:0] pipe_events;

  // MEMORY BIST SIGNALS
  bist_command_t [PIPELINES-1:0] bist_pipe_command;
  logic [PIPELINES-1:0][SLOTS-1:0] bist_pipe_select;
  logic [PIPELINES-1:0][SLOTS-1:0][4:0] bist_pipe_fail;
  bist_command_t bist_vb_command;
  logic bist_vb_select;
  logic bist_vb_fail;
  logic bist_clear_state;
  logic bist_start_request;
  logic bist_acknowledge;
  logic bist_running;
  logic bist_passed;
  logic bist_refused;
  logic [20:0] bist_fail_map;
  logic quiet;

  assign quiet = (&port_idle) & ~(|bank_busy) & ~memory_busy & ~victim_busy;

  // A Speculative victim-buffer entry never drains, so it refuses a BIST start like a Speculative line
  logic victims_speculative;

  always_comb begin
    victims_speculative = 1'b0;
    for (int e = 0; e < VB_LINES; e++) begin
      victims_speculative = victims_speculative | (vb_entry_state[e] == VB_SPECULATIVE);
    end
  end

  // BANK PIPELINES
  for (genvar k = 0; k < PIPELINES; k++) begin : g_pipe
    logic [SLOTS-1:0] slot_state_clk;
    logic [SLOTS-1:0] slot_busy;
    logic [SLOTS-1:0] slot_dirty;
    logic [SLOTS-1:0] slot_apply_commit;
    logic [SLOTS-1:0] slot_apply_rollback;

    for (genvar j = 0; j < SLOTS; j++) begin : g_slot
      assign slot_state_clk[j] = state_clk[k + j * PIPELINES];
      assign bank_busy[k + j * PIPELINES] = slot_busy[j];
      assign bank_dirty[k + j * PIPELINES] = slot_dirty[j];
      assign slot_apply_commit[j] = bank_apply_commit[k + j * PIPELINES];
      assign slot_apply_rollback[j] = bank_apply_rollback[k + j * PIPELINES];
    end

    asyut_bank_pipe #(.PIPELINES(PIPELINES), .INDEX(k)) u_pipe (
      .clk(pipe_clk[k]),
      .state_clk(slot_state_clk),
      .rst_n(core_reset_n),
      .req_valid(pipe_req_valid[k]),
      .req(pipe_req[k]),
      .accept(pipe_accept[k]),
      .rsp_valid(pipe_rsp_valid[k]),
      .rsp(pipe_rsp[k]),
      .bank_busy(slot_busy),
      .engine_busy(engine_busy[k]),
      .bank_dirty(slot_dirty),
      .parked_ports(pipe_parked_ports[k]),
      .apply_commit(slot_apply_commit),
      .apply_rollback(slot_apply_rollback),
      .drop_speculative_victims(drop_speculative_victims),
      .vb_entry_state(vb_entry_state),
      .vb_entry_line(vb_entry_line),
      .vb_full(vb_full),
      .vb_reserve_valid(vb_reserve_valid[k]),
      .vb_reserve_ready(vb_reserve_ready[k]),
      .vb_push_valid(vb_push_valid[k]),
      .vb_push_line(vb_push_line[k]),
      .vb_push_data(vb_push_data[k]),
      .vb_push_code(vb_push_code[k]),
      .vb_push_last(vb_push_last[k]),
      .vb_push_ready(vb_push_ready[k]),
      .vb_fetch_valid(vb_fetch_valid[k]),
      .vb_fetch_entry(vb_fetch_entry[k]),
      .vb_fetch_ready(vb_fetch_ready[k]),
      .vb_fill_valid(vb_fill_valid[k]),
      .vb_fill_data(vb_fill_data[k]),
      .vb_fill_code(vb_fill_code[k]),
      .vb_fill_last(vb_fill_last[k]),
      .vb_fill_speculative(vb_fill_speculative[k]),
      .mem_read_valid(mem_read_valid[k]),
      .mem_read_line(mem_read_line[k]),
      .mem_read_ready(mem_read_ready[k]),
      .mem_fill_valid(mem_fill_valid[k]),
      .mem_fill_data(mem_fill_data[k]),
      .mem_fill_last(mem_fill_last[k]),
      .mem_fill_error(mem_fill_error[k]),
      .wb_push_valid(wb_push_valid[k]),
      .wb_push_line(wb_push_line[k]),
      .wb_push_data(wb_push_data[k]),
      .wb_push_last(wb_push_last[k]),
      .wb_push_ready(wb_push_ready[k]),
      .wb_entry_valid(wb_entry_valid),
      .wb_entry_line(wb_entry_line),
      .events(pipe_events[k]),
      .error_recoverable(pipe_error_recoverable[k]),
      .error_speculative(pipe_error_speculative[k]),
      .error_lost(pipe_error_lost[k]),
      .inject(inject),
      .inject_done(inject_done[k]),
      .bist(bist_pipe_command[k]),
      .bist_select(bist_pipe_select[k]),
      .bist_fail(bist_pipe_fail[k]),
      .bist_clear_state(bist_clear_state)
    );
  end

  // VICTIM BUFFER
  asyut_victim_buffer #(.PIPELINES(PIPELINES)) u_victim_buffer (
    .clk(victim_clk),
    .rst_n(core_reset_n),
    .entry_state(vb_entry_state),
    .entry_line(vb_entry_line),
    .full(vb_full),
    .reserve_valid(vb_reserve_valid),
    .reserve_ready(vb_reserve_ready),
    .push_valid(vb_push_valid),
    .push_line(vb_push_line),
    .push_data(vb_push_data),
    .push_code(vb_push_code),
    .push_last(vb_push_last),
    .push_ready(vb_push_ready),
    .push_committed(victims_committed),
    .fetch_valid(vb_fetch_valid),
    .fetch_entry(vb_fetch_entry),
    .fetch_ready(vb_fetch_ready),
    .fill_valid(vb_fill_valid),
    .fill_data(vb_fill_data),
    .fill_code(vb_fill_code),
    .fill_last(vb_fill_last),
    .fill_speculative(vb_fill_speculative),
    .commit_now(vb_commit_now),
    .rollback_now(vb_rollback_now),
    .drop_speculative_victims(drop_speculative_victims),
    .drain_valid(drain_valid),
    .drain_line(drain_line),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_ready(drain_ready),
    .drain_done(drain_done),
    .drain_error(drain_error),
    .bist(bist_vb_command),
    .bist_select(bist_vb_select),
    .bist_fail(bist_vb_fail),
    .busy(victim_busy),
    .draining(victim_draining)
  );

  // MEMORY INTERFACE
  asyut_mem_if #(.PIPELINES(PIPELINES)) u_mem_if (
    .clk(memory_clk),
    .rst_n(core_reset_n),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .read_valid(mem_read_valid),
    .read_line(mem_read_line),
    .read_ready(mem_read_ready),
    .fill_valid(mem_fill_valid),
    .fill_data(mem_fill_data),
    .fill_last(mem_fill_last),
    .fill_error(mem_fill_error),
    .wb_push_valid(wb_push_valid),
    .wb_push_line(wb_push_line),
    .wb_push_data(wb_push_data),
    .wb_push_last(wb_push_last),
    .wb_push_ready(wb_push_ready),
    .wb_entry_valid(wb_entry_valid),
    .wb_entry_line(wb_entry_line),
    .drain_valid(drain_valid),
    .drain_line(drain_line),
    .drain_data(drain_data),
    .drain_last(drain_last),
    .drain_ready(drain_ready),
    .drain_done(drain_done),
    .drain_error(drain_error),
    .write_error(memory_error_lost),
    .writeback_event(writeback_event),
    .busy(memory_busy)
  );

  // CONTROL REGISTERS
  asyut_cfg_regs #(.PIPELINES(PIPELINES)) u_cfg_regs (
    .cfg_clk(control_clk),
    .cfg_rst_n(control_reset_n),
    .clk(clk),
    .rst_n(core_reset_n),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .pipe_events(pipe_events),
    .writeback_event(writeback_event),
    .commit_event(apply_commit),
    .rollback_event(apply_rollback),
    .vb_full(ckpt_vb_full),
    .ckpt_error(ckpt_error),
    .ckpt_lost(ckpt_lost),
    .inject(inject),
    .inject_done(inject_done),
    .bist_running(bist_running),
    .bist_passed(bist_passed),
    .bist_refused(bist_refused),
    .bist_fail_map(bist_fail_map)
  );

  // TAP AND MEMORY BIST
  asyut_tap u_tap (
    .tck(jtag_tck),
    .trst_n(tap_reset_n),
    .tms(jtag_tms),
    .tdi(jtag_tdi),
    .tdo(jtag_tdo),
    .bist_start_request(bist_start_request),
    .bist_acknowledge(bist_acknowledge),
    .bist_running(bist_running),
    .bist_passed(bist_passed),
    .bist_refused(bist_refused),
    .bist_fail_map(bist_fail_map)
  );

  asyut_mbist #(.PIPELINES(PIPELINES)) u_mbist (
    .clk(clk),
    .gated_clk(bist_clk),
    .rst_n(core_reset_n),
    .start_request(bist_start_request),
    .acknowledge(bist_acknowledge),
    .running(bist_running),
    .passed(bist_passed),
    .refused(bist_refused),
    .fail_map(bist_fail_map),
    .close_ports(bist_close),
    .quiet(quiet),
    .any_dirty((|bank_dirty) | victims_speculative),
    .pipe_command(bist_pipe_command),
    .pipe_select(bist_pipe_select),
    .pipe_fail(bist_pipe_fail),
    .vb_command(bist_vb_command),
    .vb_select(bist_vb_select),
    .vb_fail(bist_vb_fail),
    .clear_state(bist_clear_state),
    .active(bist_active)
  );

endmodule

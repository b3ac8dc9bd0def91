// Gating contract of the memory interface, the victim buffer, the miss engines, the capture flops and the line-state set groups, bound into the design.
`timescale 1ns/1ps

// At an edge that a unit's gate holds back, the unit must have nothing to act on: no request or
// handshake at its inputs, and no register of its own that still has to move. Each term below is
// sampled in the cycle that ends at the edge, as the gate's latch holds its enable then.

module asyut_root_gate_contract
  import asyut_pkg::*;
  import asyut_gating_pkg::*;
#(
  parameter int PIPELINES = 2
) (
  input  logic clk,
  input  logic rst_n,

  // MEMORY INTERFACE
  input  logic memory_gate_enable,
  input  logic memory_gate_test,
  input  logic [PIPELINES-1:0] read_valid,
  input  logic [PIPELINES-1:0] wb_push_valid,
  input  logic drain_valid,
  input  logic drain_ready,
  input  logic m_axi_awvalid,
  input  logic m_axi_awready,
  input  logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic m_axi_bvalid,
  input  logic m_axi_bready,
  input  logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic m_axi_rvalid,
  input  logic m_axi_rready,
  input  logic [1:0] write_state,
  input  logic [WB_LINES:0] write_pending,
  input  logic push_active,
  input  logic [PIPELINES-1:0] read_pending,
  input  logic buffer_fill_active,
  input  logic buffer_beat_valid,
  input  logic r_valid,
  input  logic drain_done,
  input  logic drain_error,
  input  logic write_error,
  input  logic writeback_event,

  // VICTIM BUFFER
  input  logic victim_gate_enable,
  input  logic victim_gate_test,
  input  logic [PIPELINES-1:0] reserve_valid,
  input  logic [PIPELINES-1:0] push_valid,
  input  logic [PIPELINES-1:0] fetch_valid,
  input  logic commit_now,
  input  logic rollback_now,
  input  logic drop_speculative_victims,
  input  logic [VB_LINES-1:0][1:0] entry_state,
  input  logic [PIPELINES-1:0] reserved,
  input  logic fetch_active,
  input  logic read_fetch_issued,
  input  logic read_drain_issued,
  input  logic drain_active,
  input  logic [PIPELINES-1:0] fill_strobe,
  input  logic bist_select,
  input  logic bist_read_issued,
  input  logic bist_check_issued,
  input  logic bist_check_captured,
  input  logic bist_fail
);

  // MEMORY INTERFACE TERMS
  logic memory_requests;
  logic memory_handshakes;
  logic memory_work;
  logic memory_settling;

  assign memory_requests = (|read_valid) | (|wb_push_valid) | drain_valid;
  assign memory_handshakes = (m_axi_awvalid & m_axi_awready) | (m_axi_wvalid & m_axi_wready)
                           | (m_axi_bvalid & m_axi_bready) | (m_axi_arvalid & m_axi_arready)
                           | (m_axi_rvalid & m_axi_rready);
  assign memory_work = (write_state != 2'd0) | (|write_pending) | push_active | (|read_pending)
                     | m_axi_arvalid | buffer_fill_active;
  assign memory_settling = r_valid | buffer_beat_valid | drain_done | drain_error | write_error | writeback_event
                         | !m_axi_rready;

  // VICTIM BUFFER TERMS
  // A checkpoint pulse matters only to Speculative entries and reservations. The BIST enable alone
  // only steers the macro's input multiplexer, which needs no edge, so BIST counts from the select on.
  logic any_speculative;
  logic any_committed;
  logic victim_requests;
  logic victim_checkpoint;
  logic victim_memory;
  logic victim_work;
  logic victim_bist;

  always_comb begin
    any_speculative = 1'b0;
    any_committed = 1'b0;
    for (int e = 0; e < VB_LINES; e++) begin
      any_speculative |= entry_state[e] == VB_SPECULATIVE;
      any_committed |= entry_state[e] == VB_COMMITTED;
    end
  end

  assign victim_requests = (|reserve_valid) | (|push_valid) | (|fetch_valid);
  assign victim_checkpoint = ((commit_now | rollback_now) & (any_speculative | (|reserved)))
                           | (drop_speculative_victims & ((|reserved) | (|reserve_valid)));
  assign victim_memory = (drain_valid & drain_ready) | drain_done;
  assign victim_work = (|reserved) | fetch_active | read_fetch_issued | read_drain_issued | drain_active
                     | any_committed | (|fill_strobe) | drain_valid;
  assign victim_bist = bist_select | bist_read_issued | bist_check_issued | bist_check_captured | bist_fail;

  // CHECKS
  logic memory_open;
  logic victim_open;

  assign memory_open = memory_gate_enable | memory_gate_test;
  assign victim_open = victim_gate_enable | victim_gate_test;

  memory_gate_contract: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !memory_open |-> !(memory_requests | memory_handshakes | memory_work | memory_settling))
  else begin
    violation_count++;
    asyut_tb_pkg::fail($sformatf("memory gate closed at an edge with requests %b, handshakes %b, work %b, settling %b",
                                 $sampled(memory_requests), $sampled(memory_handshakes), $sampled(memory_work),
                                 $sampled(memory_settling)));
  end

  victim_gate_contract: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !victim_open |-> !(victim_requests | victim_checkpoint | victim_memory | victim_work | victim_bist))
  else begin
    violation_count++;
    asyut_tb_pkg::fail($sformatf("victim gate closed at an edge with requests %b, checkpoint %b, memory %b, work %b, BIST %b",
                                 $sampled(victim_requests), $sampled(victim_checkpoint), $sampled(victim_memory),
                                 $sampled(victim_work), $sampled(victim_bist)));
  end

endmodule

// The engine's clock is the pipeline clock behind its own leaf gate, so it is judged at the
// pipeline clock's edges. Whether the pipeline gate itself is open is outside this check.
module asyut_engine_gate_contract
  import asyut_gating_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_enable,
  input  logic gate_test,
  input  logic pick_valid,
  input  logic [4:0] state,
  input  logic active,
  input  logic read_sent,
  input  logic [2:0] read_sent_word,
  input  logic read_captured,
  input  logic [2:0] read_captured_word,
  input  logic [2:0] issue_word,                 // word of the next read-out command
  input  logic staged
);

  localparam logic [4:0] STATE_IDLE = 5'd0;

  // Outside IDLE the engine is stepping or waiting for an input, and in IDLE a pick starts it.
  // The read-out pipeline and the fill staging flop move one or two edges behind their own state.
  logic engine_work;
  logic engine_settling;

  assign engine_work = pick_valid | (state != STATE_IDLE);
  assign engine_settling = active | read_sent | read_captured | staged
                         | (read_sent_word != issue_word) | (read_captured_word != read_sent_word);

  engine_gate_contract: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(gate_enable | gate_test) |-> !(engine_work | engine_settling))
  else begin
    violation_count++;
    asyut_tb_pkg::fail($sformatf("engine gate of pipeline %0d closed at an edge with work %b, settling %b",
                                 INDEX, $sampled(engine_work), $sampled(engine_settling)));
  end

endmodule

// Each way's data and code capture flops load only at an edge that their leaf gate lets through.
// A held-back edge must find the macro outputs equal to the flops, so that the next reader sees the
// word of the macro's last read. A macro's output moves only where memory and read enables are
// both high on the side that A_BIST_EN selects, so a way counts as read from its first such edge
// after reset. Before that the flops and the macro output hold unrelated words, which no reader
// looks at, and an rst_n right behind a read leaves them so again.
module asyut_capture_gate_contract
  import asyut_gating_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int SLOTS = 2,
  parameter int WAYS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [SLOTS-1:0][WAYS-1:0][63:0] data_rdata,
  input  logic [SLOTS-1:0][WAYS-1:0][15:0] code_rdata,
  input  logic [SLOTS-1:0][WAYS-1:0][63:0] data_capture,
  input  logic [SLOTS-1:0][WAYS-1:0][15:0] code_capture
);

  // The gate and macro pins are reached by upward names from the pipeline this module is bound
  // into, one way at a time, so that the check follows the number of slots the pipeline has.
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      logic gate_enable;
      logic gate_test;
      logic [1:0] memory_enable;                 // data and code macro
      logic [1:0] read_enable;
      logic [1:0] bist_enable;
      logic [1:0] bist_memory_enable;
      logic [1:0] bist_read_enable;
      logic [1:0] macro_read;
      logic read_seen;
      logic open;
      logic differs;

      // PINS
      assign gate_enable = g_bank[j].g_way[w].u_capture_gate.enable;
      assign gate_test = g_bank[j].g_way[w].u_capture_gate.test_enable;
      assign memory_enable = {g_bank[j].g_way[w].u_data_ram.enable, g_bank[j].g_way[w].u_code_ram.enable};
      assign read_enable = {g_bank[j].g_way[w].u_data_ram.read, g_bank[j].g_way[w].u_code_ram.read};
      assign bist_enable = {g_bank[j].g_way[w].u_data_ram.bist_enable, g_bank[j].g_way[w].u_code_ram.bist_enable};
      assign bist_memory_enable = {g_bank[j].g_way[w].u_data_ram.bist_memory_enable,
                                   g_bank[j].g_way[w].u_code_ram.bist_memory_enable};
      assign bist_read_enable = {g_bank[j].g_way[w].u_data_ram.bist_read, g_bank[j].g_way[w].u_code_ram.bist_read};

      // CHECK
      always_comb
        for (int m = 0; m < 2; m++)
          macro_read[m] = bist_enable[m] ? (bist_memory_enable[m] & bist_read_enable[m])
                                         : (memory_enable[m] & read_enable[m]);

      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          read_seen <= 1'b0;
        else if (|macro_read)
          read_seen <= 1'b1;

      assign open = gate_enable | gate_test;
      assign differs = (data_rdata[j][w] !== data_capture[j][w]) | (code_rdata[j][w] !== code_capture[j][w]);

      capture_gate_contract: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        !open && read_seen |-> !differs)
      else begin
        violation_count++;
        asyut_tb_pkg::fail($sformatf("capture gate of pipeline %0d slot %0d way %0d closed at an edge with data %h code %h at the macros and %h %h in the flops",
                                     INDEX, j, w, $sampled(data_rdata[j][w]), $sampled(code_rdata[j][w]),
                                     $sampled(data_capture[j][w]), $sampled(code_capture[j][w])));
      end
    end
  end

endmodule

// A set group's gate must be open at every edge of the bank's state clock where a write, a touch or
// a pulse reaches one of its sets. An update counts only with a way named, and the three pulses
// reach every group. Edges that the root gate of state_clk holds back are outside this check.
module asyut_group_gate_contract
  import asyut_gating_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [GROUPS-1:0] gate_enable,
  input  logic [GROUPS-1:0] gate_test,
  input  logic update_valid,
  input  logic [5:0] update_set,
  input  logic [1:0] update_ways,
  input  logic touch_valid,
  input  logic [5:0] touch_set,
  input  logic mark_invalid,
  input  logic mark_speculative,
  input  logic [5:0] mark_set,
  input  logic apply_commit,
  input  logic apply_rollback,
  input  logic clear_all
);

  localparam int GROUP_SETS = 64 / GROUPS;

  logic pulse;

  assign pulse = apply_commit | apply_rollback | clear_all;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic update_here;
    logic mark_here;
    logic touch_here;

    assign update_here = update_valid && (|update_ways) && int'(update_set) / GROUP_SETS == g;
    assign mark_here = (mark_invalid || mark_speculative) && int'(mark_set) / GROUP_SETS == g;
    assign touch_here = touch_valid && int'(touch_set) / GROUP_SETS == g;

    group_gate_contract: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(gate_enable[g] | gate_test[g]) |-> !(pulse | update_here | mark_here | touch_here))
    else begin
      violation_count++;
      asyut_tb_pkg::fail($sformatf("set group %0d of %m closed at an edge with pulse %b, update %b, mark %b, touch %b",
                                   g, $sampled(pulse), $sampled(update_here), $sampled(mark_here), $sampled(touch_here)));
    end
  end

endmodule

// BINDINGS
bind asyut_l2 asyut_root_gate_contract #(.PIPELINES(PIPELINES)) root_gate_contract (
  .clk(clk),
  .rst_n(core_reset_n),
  .memory_gate_enable(u_clock_control.u_memory_gate.enable),
  .memory_gate_test(u_clock_control.u_memory_gate.test_enable),
  .read_valid(mem_read_valid),
  .wb_push_valid(wb_push_valid),
  .drain_valid(drain_valid),
  .drain_ready(drain_ready),
  .m_axi_awvalid(m_axi_awvalid),
  .m_axi_awready(m_axi_awready),
  .m_axi_wvalid(m_axi_wvalid),
  .m_axi_wready(m_axi_wready),
  .m_axi_bvalid(m_axi_bvalid),
  .m_axi_bready(m_axi_bready),
  .m_axi_arvalid(m_axi_arvalid),
  .m_axi_arready(m_axi_arready),
  .m_axi_rvalid(m_axi_rvalid),
  .m_axi_rready(m_axi_rready),
  .write_state(u_mem_if.write_state),
  .write_pending(u_mem_if.write_pending),
  .push_active(u_mem_if.push_active),
  .read_pending(u_mem_if.read_pending),
  .buffer_fill_active(u_mem_if.buffer_fill_active),
  .buffer_beat_valid(u_mem_if.buffer_beat_valid),
  .r_valid(u_mem_if.r_valid),
  .drain_done(drain_done),
  .drain_error(drain_error),
  .write_error(memory_error_lost),
  .writeback_event(writeback_event),
  .victim_gate_enable(u_clock_control.u_victim_gate.enable),
  .victim_gate_test(u_clock_control.u_victim_gate.test_enable),
  .reserve_valid(vb_reserve_valid),
  .push_valid(vb_push_valid),
  .fetch_valid(vb_fetch_valid),
  .commit_now(vb_commit_now),
  .rollback_now(vb_rollback_now),
  .drop_speculative_victims(drop_speculative_victims),
  .entry_state(vb_entry_state),
  .reserved(u_victim_buffer.reserved),
  .fetch_active(u_victim_buffer.fetch_active),
  .read_fetch_issued(u_victim_buffer.read_fetch_issued),
  .read_drain_issued(u_victim_buffer.read_drain_issued),
  .drain_active(u_victim_buffer.drain_active),
  .fill_strobe(u_victim_buffer.fill_strobe),
  .bist_select(bist_vb_select),
  .bist_read_issued(u_victim_buffer.bist_read_issued),
  .bist_check_issued(u_victim_buffer.bist_check_issued),
  .bist_check_captured(u_victim_buffer.bist_check_captured),
  .bist_fail(bist_vb_fail)
);

bind asyut_bank_pipe asyut_engine_gate_contract #(.INDEX(INDEX)) engine_gate_contract (
  .clk(clk),
  .rst_n(rst_n),
  .gate_enable(u_engine_gate.enable),
  .gate_test(u_engine_gate.test_enable),
  .pick_valid(pick_valid),
  .state(u_miss_engine.state),
  .active(engine_active),
  .read_sent(u_miss_engine.read_sent),
  .read_sent_word(u_miss_engine.read_sent_word),
  .read_captured(u_miss_engine.read_captured),
  .read_captured_word(u_miss_engine.read_captured_word),
  .issue_word(u_miss_engine.issue_count[2:0]),
  .staged(u_miss_engine.staged)
);

bind asyut_bank_pipe asyut_capture_gate_contract #(.INDEX(INDEX), .SLOTS(SLOTS)) capture_gate_contract (
  .clk(clk),
  .rst_n(rst_n),
  .data_rdata(data_rdata),
  .code_rdata(code_rdata),
  .data_capture(data_capture),
  .code_capture(code_capture)
);

bind asyut_line_state asyut_group_gate_contract group_gate_contract (
  .clk(clk),
  .rst_n(rst_n),
  .gate_enable({g_group[7].u_gate.enable, g_group[6].u_gate.enable, g_group[5].u_gate.enable, g_group[4].u_gate.enable,
                g_group[3].u_gate.enable, g_group[2].u_gate.enable, g_group[1].u_gate.enable, g_group[0].u_gate.enable}),
  .gate_test({g_group[7].u_gate.test_enable, g_group[6].u_gate.test_enable, g_group[5].u_gate.test_enable,
              g_group[4].u_gate.test_enable, g_group[3].u_gate.test_enable, g_group[2].u_gate.test_enable,
              g_group[1].u_gate.test_enable, g_group[0].u_gate.test_enable}),
  .update_valid(update_valid),
  .update_set(update_set),
  .update_ways(update_ways),
  .touch_valid(touch_valid),
  .touch_set(touch_set),
  .mark_invalid(mark_invalid),
  .mark_speculative(mark_speculative),
  .mark_set(mark_set),
  .apply_commit(apply_commit),
  .apply_rollback(apply_rollback),
  .clear_all(clear_all)
);

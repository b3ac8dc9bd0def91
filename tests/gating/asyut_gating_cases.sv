// Monitors that count the gating cases a run reaches, bound into the design.
`timescale 1ns/1ps

module asyut_root_gating_cases
  import asyut_pkg::*;
  import asyut_gating_pkg::*;
#(
  parameter int PIPELINES = 2
) (
  input  logic clk,
  input  logic core_reset_n,
  input  logic control_reset_n,
  input  logic tap_reset_n,
  input  logic scan_mode,
  input  logic [3:0] core_req_valid,
  input  logic [3:0] core_req_ready,
  input  logic memory_gate_enable,
  input  logic victim_gate_enable,
  input  logic [3:0] bank_busy,
  input  logic [PIPELINES-1:0] engine_busy,
  input  logic memory_busy,
  input  logic victim_busy,
  input  logic victim_draining,
  input  logic ckpt_busy,
  input  logic ckpt_draining,
  input  logic bist_active,
  input  logic [PIPELINES-1:0] mem_fill_valid,
  input  logic [PIPELINES-1:0] mem_fill_error,
  input  logic [PIPELINES-1:0] vb_fill_valid,
  input  logic [PIPELINES-1:0] vb_reserve_valid,
  input  logic [PIPELINES-1:0] vb_reserve_ready,
  input  logic [PIPELINES-1:0] vb_push_valid,
  input  logic [PIPELINES-1:0] vb_push_ready,
  input  logic [PIPELINES-1:0] vb_push_last,
  input  logic [PIPELINES-1:0] vb_fetch_valid,
  input  logic [PIPELINES-1:0] vb_fetch_ready,
  input  logic [VB_LINES-1:0][1:0] vb_entry_state,
  input  logic vb_commit_now,
  input  logic vb_rollback_now,
  input  logic victims_committed,
  input  logic drop_speculative_victims,
  input  logic drain_active,
  input  logic [1:0] write_state,
  input  logic writeback_event,
  input  logic write_error,
  input  logic [PIPELINES-1:0] read_valid,
  input  logic [PIPELINES-1:0] read_hold,
  input  logic read_accept,
  input  logic [PIPELINES-1:0] buffer_hit,
  input  logic buffer_fill_active,
  input  logic [3:0] bist_state,
  input  logic bist_dirty_seen,
  input  logic bist_vb_select,
  input  logic bist_clear_state
);

  localparam logic [3:0] BIST_WAIT_QUIET = 4'd2;

  logic memory_terms;
  logic victim_terms;
  logic any_busy;
  logic core_reset_before;
  logic control_reset_before;
  logic tap_reset_before;
  logic busy_before;
  logic bank_busy_before;
  logic [PIPELINES-1:0] engine_busy_before;
  int cycles_since_reset;

  assign memory_terms = memory_busy | (|engine_busy) | victim_draining;
  assign victim_terms = victim_busy | (|engine_busy) | ckpt_busy | bist_active;
  assign any_busy = memory_busy | victim_busy | (|engine_busy);

  // RESETS
  // Each reset is seen at the edge after its synchronizer asserts it, with the activity of the
  // cycle before.
  always @(posedge clk) begin
    if (core_reset_before && !core_reset_n && busy_before)
      reached("core reset asserted with a unit busy");
    if (control_reset_before && !control_reset_n && bank_busy_before)
      reached("control reset asserted in traffic");
    if (core_reset_n && cycles_since_reset < 4 && |(core_req_valid & core_req_ready))
      reached("request accepted in the first four cycles after a core reset");
    if (tap_reset_before && !tap_reset_n && bank_busy_before)
      reached("TAP reset asserted in traffic");
    if (tap_reset_before && !tap_reset_n && bist_active)
      reached("TAP reset during a BIST run");
    cycles_since_reset = core_reset_n ? cycles_since_reset + 1 : 0;
    core_reset_before = core_reset_n;
    control_reset_before = control_reset_n;
    tap_reset_before = tap_reset_n;
    busy_before = any_busy;
    bank_busy_before = |bank_busy;
  end

  // CLOCK GATES, TRANSFERS AND CHECKPOINTS
  always @(posedge clk) begin
    if (core_reset_n === 1'b1) begin
      if (|(engine_busy & ~engine_busy_before) && !memory_gate_enable)
        reached("engine leaves idle with the memory gate closed");
      if (|(engine_busy & ~engine_busy_before) && !victim_gate_enable)
        reached("engine leaves idle with the victim gate closed");
      if (!memory_gate_enable && |bank_busy)
        reached("hit with the memory gate closed");
      if (!victim_gate_enable && |bank_busy)
        reached("hit with the victim gate closed");
      if (|mem_fill_valid && |engine_busy)
        reached("fill beat, engine busy");
      if (writeback_event && !memory_terms)
        reached("memory gate closing behind a write response");
      if (|mem_fill_valid && !memory_terms)
        reached("memory gate closing behind a fill beat");
      if (write_state != 2'd0 && !(|engine_busy))
        reached("writeback burst with every engine idle");
      if (writeback_event && !(|engine_busy))
        reached("write response with every engine idle");
      if (|(vb_reserve_valid & vb_reserve_ready))
        reached("victim reservation");
      if (|(vb_push_valid & vb_push_ready & vb_push_last)) begin
        reached("victim push");
        if (!entries_held())
          reached("victim push with the victim buffer otherwise empty");
        if (victims_committed)
          reached("victim pushed Committed in a commit's drain");
        if (drop_speculative_victims)
          reached("victim dropped in a rollback's drain");
      end
      if (|(vb_fetch_valid & vb_fetch_ready))
        reached("victim fetch");
      if (|vb_fill_valid && !victim_terms)
        reached("victim gate closing behind a fill strobe");
      if (drain_active && !(|engine_busy))
        reached("drain with every engine idle");
      if (drain_active && (vb_rollback_now || drop_speculative_victims))
        reached("drain meets a rollback");
      if (drain_active && vb_commit_now && !ckpt_draining)
        reached("drain under way at a commit's apply");
      if (vb_commit_now && ckpt_draining)
        reached("early commit");
      if (|mem_fill_valid && |mem_fill_error)
        reached("fill answered with an error");
      if (write_error)
        reached("write answered with an error");
      if (|(read_valid & read_hold & ~buffer_hit))
        reached("read held behind a write");
      if (read_accept && |buffer_hit && !buffer_fill_active)
        reached("refill from the writeback buffer");
      if (bist_state == BIST_WAIT_QUIET && bist_dirty_seen)
        reached("BIST start refused");
      if (bist_vb_select)
        reached("BIST march of the victim buffer");
      if (bist_clear_state)
        reached("BIST clear of the line state");
      if (scan_mode && |bank_busy)
        reached("scan mode with a request in a pipeline");
    end
    engine_busy_before <= engine_busy;
  end

  // A bench that prints its own report leaves this off, so that its pass line stays the last line.
  final
    if ($test$plusargs("gating_report_at_end"))
      report_cases();

  // Before the push's last beat is taken, the buffer holds nothing but the reservation it fills.
  function automatic logic entries_held();
    for (int e = 0; e < VB_LINES; e++)
      if (vb_entry_state[e] != VB_FREE)
        return 1'b1;
    return 1'b0;
  endfunction

endmodule

module asyut_engine_gating_cases
  import asyut_gating_pkg::*;
#(
  parameter int SLOTS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic gate_enable,
  input  logic [4:0] state,
  input  logic [4:0] state_next,
  input  logic engine_busy_before,
  input  logic pick_valid,
  input  logic [11:0] queue_parked,
  input  logic [3:0] pick_entry,
  input  logic [3:0] parked_ports,
  input  logic [SLOTS-1:0] apply_commit,
  input  logic tag_mend,
  input  logic readout_report
);

  localparam logic [4:0] STATE_IDLE = 5'd0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (state != STATE_IDLE && state_next == STATE_IDLE && |apply_commit)
        reached("commit applied in an engine's last busy cycle");
      if (state == STATE_IDLE && engine_busy_before && |apply_commit)
        reached("commit applied in an engine's first idle cycle");
      if (state == STATE_IDLE && engine_busy_before && pick_valid)
        reached("new miss in an engine's first idle cycle");
      if (state == STATE_IDLE && |parked_ports)
        reached("parked entry with the engine idle");
      if (state == STATE_IDLE && pick_valid && queue_parked[pick_entry])
        reached("parked entry retried");
      if (tag_mend)
        reached("tag error mended by an engine");
      if (readout_report)
        reached("read-out error of a victim");
      if (!gate_enable)
        reached("engine gate closed with the pipeline clocked");
    end
  end

endmodule

// Capture gates. Reads and writes are taken from the way's macro commands, and the engine's
// read-out from its read pipeline.
module asyut_capture_gating_cases
  import asyut_gating_pkg::*;
#(
  parameter int SLOTS = 2,
  parameter int WAYS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [SLOTS-1:0][WAYS-1:0] data_enable,
  input  logic [SLOTS-1:0][WAYS-1:0] data_write,
  input  logic [SLOTS-1:0][WAYS-1:0][63:0] data_capture,
  input  logic engine_read,
  input  logic engine_slot,
  input  logic pipeline_read,
  input  logic pipeline_slot,
  input  logic engine_word_taken,
  input  logic [SLOTS-1:0] bist_compare
);

  wire [SLOTS-1:0][WAYS-1:0] gate_enable;
  logic [SLOTS-1:0][WAYS-1:0] read_before;
  logic [SLOTS-1:0][WAYS-1:0] write_before;
  logic reset_before;
  int engine_read_age[SLOTS];

  // The gate pins are reached by upward names from the pipeline, one way at a time.
  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    for (genvar w = 0; w < WAYS; w++) begin : g_way
      assign gate_enable[j][w] = g_bank[j].g_way[w].u_capture_gate.enable;
    end
  end

  initial
    for (int j = 0; j < SLOTS; j++)
      engine_read_age[j] = 1000;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int j = 0; j < SLOTS; j++)
        for (int w = 0; w < WAYS; w++) begin
          if (data_enable[j][w] && !data_write[j][w] && write_before[j][w])
            reached("data read right after a write to the same way");
          if (data_enable[j][w] && !data_write[j][w] && write_before[j][1 - w])
            reached("data read right after a write to the other way");
          if (gate_enable[j][w] && $isunknown(data_capture[j][w]))
            reached("capture gate opened with the capture flops unknown");
        end
      if (pipeline_read && engine_read_age[pipeline_slot] <= 3)
        reached("pipeline read within three edges of an engine read-out");
      if (engine_word_taken)
        reached("engine read-out word taken from the capture flops");
      if (|bist_compare)
        reached("BIST compare of both ways' capture flops");
    end else if (reset_before && |read_before)
      reached("rst_n right behind a data read");
    for (int j = 0; j < SLOTS; j++) begin
      engine_read_age[j] = (engine_read && engine_slot == 1'(j)) ? 1 : engine_read_age[j] + 1;
      for (int w = 0; w < WAYS; w++) begin
        read_before[j][w] = data_enable[j][w] && !data_write[j][w];
        write_before[j][w] = data_enable[j][w] && data_write[j][w];
      end
    end
    reset_before = rst_n === 1'b1;
  end

endmodule

// Line-state set groups, seen at the edges of the bank's state clock.
module asyut_group_gating_cases
  import asyut_gating_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic update_valid,
  input  logic [5:0] update_set,
  input  logic touch_valid,
  input  logic [5:0] touch_set,
  input  logic mark_invalid,
  input  logic mark_speculative,
  input  logic [5:0] mark_set,
  input  logic apply_commit,
  input  logic apply_rollback,
  input  logic clear_all
);

  logic mark;
  logic write;
  logic write_before;
  logic reset_before;

  assign mark = mark_invalid || mark_speculative;
  assign write = update_valid || mark || touch_valid;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (mark && update_valid && mark_set[5:3] != update_set[5:3])
        reached("mark and update in different set groups");
      if (mark && update_valid && mark_set[5:3] == update_set[5:3])
        reached("mark and update in one set group");
      if (mark && touch_valid && !update_valid && mark_set[5:3] != touch_set[5:3])
        reached("mark and touch in different set groups");
      if (touch_valid && update_valid)
        reached("touch and update in one cycle");
      if (touch_valid && update_valid && touch_set[5:3] != update_set[5:3])
        reached("touch and update in different set groups");
      if (write && (apply_commit || apply_rollback || clear_all))
        reached("line-state write with a checkpoint or BIST pulse");
    end else if (reset_before && write_before)
      reached("rst_n right behind a line-state write");
    write_before = write;
    reset_before = rst_n === 1'b1;
  end

endmodule

// BINDINGS
bind asyut_l2 asyut_root_gating_cases #(.PIPELINES(PIPELINES)) root_gating_cases (
  .clk(clk),
  .core_reset_n(core_reset_n),
  .control_reset_n(control_reset_n),
  .tap_reset_n(tap_reset_n),
  .scan_mode(scan_mode),
  .core_req_valid(core_req_valid),
  .core_req_ready(core_req_ready),
  .memory_gate_enable(u_clock_control.memory_gate_enable),
  .victim_gate_enable(u_clock_control.victim_gate_enable),
  .bank_busy(bank_busy),
  .engine_busy(engine_busy),
  .memory_busy(memory_busy),
  .victim_busy(victim_busy),
  .victim_draining(victim_draining),
  .ckpt_busy(ckpt_busy),
  .ckpt_draining(u_ckpt_ctrl.draining),
  .bist_active(bist_active),
  .mem_fill_valid(mem_fill_valid),
  .mem_fill_error(mem_fill_error),
  .vb_fill_valid(vb_fill_valid),
  .vb_reserve_valid(vb_reserve_valid),
  .vb_reserve_ready(vb_reserve_ready),
  .vb_push_valid(vb_push_valid),
  .vb_push_ready(vb_push_ready),
  .vb_push_last(vb_push_last),
  .vb_fetch_valid(vb_fetch_valid),
  .vb_fetch_ready(vb_fetch_ready),
  .vb_entry_state(vb_entry_state),
  .vb_commit_now(vb_commit_now),
  .vb_rollback_now(vb_rollback_now),
  .victims_committed(victims_committed),
  .drop_speculative_victims(drop_speculative_victims),
  .drain_active(u_victim_buffer.drain_active),
  .write_state(u_mem_if.write_state),
  .writeback_event(writeback_event),
  .write_error(memory_error_lost),
  .read_valid(mem_read_valid),
  .read_hold(u_mem_if.read_hold),
  .read_accept(u_mem_if.read_accept),
  .buffer_hit(u_mem_if.buffer_hit),
  .buffer_fill_active(u_mem_if.buffer_fill_active),
  .bist_state(u_mbist.state),
  .bist_dirty_seen(u_mbist.dirty_seen),
  .bist_vb_select(bist_vb_select),
  .bist_clear_state(bist_clear_state)
);

bind asyut_bank_pipe asyut_engine_gating_cases #(.SLOTS(SLOTS)) engine_gating_cases (
  .clk(clk),
  .rst_n(rst_n),
  .gate_enable(u_engine_gate.enable),
  .state(u_miss_engine.state),
  .state_next(u_miss_engine.state_next),
  .engine_busy_before(engine_busy_before),
  .pick_valid(pick_valid),
  .queue_parked(u_miss_queue.parked),
  .pick_entry(pick_entry),
  .parked_ports(parked_ports),
  .apply_commit(apply_commit),
  .tag_mend(u_miss_engine.report_mend),
  .readout_report(u_miss_engine.report_readout)
);

bind asyut_bank_pipe asyut_capture_gating_cases #(.SLOTS(SLOTS)) capture_gating_cases (
  .clk(clk),
  .rst_n(rst_n),
  .data_enable(data_enable),
  .data_write(data_write),
  .data_capture(data_capture),
  .engine_read(engine_data_enable && !engine_data_write),
  .engine_slot(engine_slot),
  .pipeline_read(a_read),
  .pipeline_slot(a_slot),
  .engine_word_taken(u_miss_engine.read_captured),
  .bist_compare(bist_compare_captured)
);

bind asyut_line_state asyut_group_gating_cases group_gating_cases (
  .clk(clk),
  .rst_n(rst_n),
  .update_valid(update_valid),
  .update_set(update_set),
  .touch_valid(touch_valid),
  .touch_set(touch_set),
  .mark_invalid(mark_invalid),
  .mark_speculative(mark_speculative),
  .mark_set(mark_set),
  .apply_commit(apply_commit),
  .apply_rollback(apply_rollback),
  .clear_all(clear_all)
);

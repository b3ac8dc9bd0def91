// Bank pipeline: stages X to E, line state, miss queue and miss engine of one or two banks.
module asyut_bank_pipe import asyut_pkg::*, asyut_secded_pkg::*; #(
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
  output logic engine_busy,                  // miss engine away from idle, a flop
  output logic [SLOTS-1:0] bank_dirty,
  output logic [3:0] parked_ports,
  input  logic [SLOTS-1:0] apply_commit,
  input  logic [SLOTS-1:0] apply_rollback,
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
  output logic error_speculative,            // the error hit Speculative data
  output logic error_lost,
  input  inject_t inject,
  output logic inject_done,
  input  bist_command_t bist,
  input  logic [SLOTS-1:0] bist_select,
  output logic [SLOTS-1:0][4:0] bist_fail,
  input  logic bist_clear_state
);
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int ENTRY_BITS = $clog2(PORTS * MISS_SHARE);
  localparam int COUNT_BITS = $clog2(MISS_SHARE + 1);

  typedef enum logic [2:0] {
    ACTION_LOAD,
    ACTION_STORE,                            // whole halves, written at M without a read
    ACTION_MERGE,                            // read at M, merged and written at E
    ACTION_ANSWER,                           // no access, answered OK
    ACTION_FAIL                              // no access, answered Uncorrectable
  } action_t;

  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [31:3] addr);
    return SLOT_BITS'(int'(bank_of(addr)) / PIPELINES);
  endfunction

  // Slot numbers index the per-bank arrays, which have one entry when each pipeline serves one bank.
  function automatic int unsigned slot_index(input logic [SLOT_BITS-1:0] slot);
    return (SLOTS > 1) ? int'(slot) : 0;
  endfunction

  function automatic logic whole_halves(input logic [7:0] be);
    return (be[3:0] == 4'h0 || be[3:0] == 4'hF) && (be[7:4] == 4'h0 || be[7:4] == 4'hF);
  endfunction

  function automatic logic merge_store(input logic write, input logic [7:0] be);
    return write && be != 8'h00 && !whole_halves(be);
  endfunction

  // ENGINE AND QUEUE CONNECTIONS
  logic engine_active;
  logic engine_want_next;
  request_t engine_request;
  logic [SLOT_BITS-1:0] engine_slot;
  logic engine_tag_enable;
  logic engine_tag_write;
  logic [63:0] engine_tag_wdata;
  logic engine_data_enable;
  logic engine_data_write;
  logic engine_data_way;
  logic [8:0] engine_data_addr;
  logic [63:0] engine_data_wdata;
  logic [13:0] engine_code_wdata;
  logic engine_update_valid;
  logic [WAYS-1:0] engine_update_ways;
  logic [2:0] engine_update_state;
  logic engine_touch_valid;
  logic engine_touch_way;
  logic serve_valid;
  logic serve_fail;
  logic serve_way;
  logic engine_corrected;
  logic engine_uncorrectable;
  logic engine_log;
  logic engine_log_tag;
  logic engine_log_lost;
  logic engine_log_way;
  logic [31:3] engine_log_addr;
  logic engine_recoverable;
  logic engine_lost;
  logic pipeline_empty;
  logic [LINE_BITS-1:0] compare_line;
  logic queue_match;
  logic enqueue_valid;
  logic [PORTS-1:0][COUNT_BITS-1:0] free_count;
  logic pick_valid;
  logic [ENTRY_BITS-1:0] pick_entry;
  request_t pick_request;
  logic take_valid;
  logic [ENTRY_BITS-1:0] take_entry;
  logic dequeue_valid;
  logic [ENTRY_BITS-1:0] dequeue_entry;
  logic park_valid;
  logic [ENTRY_BITS-1:0] park_entry;
  logic retry_parked;
  logic [SLOTS-1:0] queue_busy;

  // MACRO PINS AND CAPTURE FLOPS
  logic [SLOTS-1:0] tag_enable;
  logic [SLOTS-1:0] tag_write;
  logic [5:0] tag_addr;
  logic [63:0] tag_wdata;
  logic [SLOTS-1:0][63:0] tag_pin_wdata;
  logic [SLOTS-1:0][63:0] tag_rdata;
  logic [SLOTS-1:0][WAYS-1:0] data_enable;
  logic [SLOTS-1:0][WAYS-1:0] data_write;
  logic [8:0] data_addr;
  logic [63:0] data_wdata;
  logic [63:0] data_mask;
  logic [15:0] code_wdata;
  logic [15:0] code_mask;
  logic [SLOTS-1:0][WAYS-1:0][63:0] data_pin_wdata;
  logic [SLOTS-1:0][WAYS-1:0][15:0] code_pin_wdata;
  logic [SLOTS-1:0][WAYS-1:0][63:0] data_rdata;
  logic [SLOTS-1:0][WAYS-1:0][15:0] code_rdata;
  logic [SLOTS-1:0][63:0] tag_capture;
  logic [SLOTS-1:0][WAYS-1:0][63:0] data_capture;
  logic [SLOTS-1:0][WAYS-1:0][15:0] code_capture;
  logic [SLOTS-1:0] tag_read;                // the tag macro was read at the last edge
  logic [SLOTS-1:0][WAYS-1:0] data_read;     // that way's data and code macros were read at the last edge

  // LINE STATE CONNECTIONS
  logic [5:0] lookup_set;
  logic [SLOTS-1:0][WAYS-1:0] lookup_valid;
  logic [SLOTS-1:0][WAYS-1:0] lookup_dirty;
  logic [SLOTS-1:0][WAYS-1:0] lookup_spec;
  logic [SLOTS-1:0] lookup_lru;
  logic [SLOTS-1:0][WAYS-1:0] check_valid;
  logic [SLOTS-1:0][WAYS-1:0] check_dirty;
  logic [SLOTS-1:0][WAYS-1:0] check_spec;
  logic update_valid;
  logic [SLOT_BITS-1:0] update_slot;
  logic [5:0] update_set;
  logic [WAYS-1:0] update_ways;
  logic [2:0] update_state;
  logic touch_valid;
  logic [SLOT_BITS-1:0] touch_slot;
  logic [5:0] touch_set;
  logic touch_way;

  // STAGE CLOCKS
  // The request registers of each stage load only with a valid request, so each stage has a leaf
  // gate opened by the valid bit that loads it. The test enables are tied here, and the flow
  // connects them to scan_en.
  logic x_clk;
  logic t_clk;
  logic m_clk;
  logic d_clk;
  logic rsp_clk;
  logic x_valid;
  logic a_valid;
  logic m_valid;
  logic d_valid;

  asyut_clock_gate u_x_gate (.clk(clk), .enable(req_valid), .test_enable(1'b0), .gated_clk(x_clk));
  asyut_clock_gate u_t_gate (.clk(clk), .enable(x_valid), .test_enable(1'b0), .gated_clk(t_clk));
  asyut_clock_gate u_m_gate (.clk(clk), .enable(a_valid), .test_enable(1'b0), .gated_clk(m_clk));
  asyut_clock_gate u_d_gate (.clk(clk), .enable(m_valid), .test_enable(1'b0), .gated_clk(d_clk));
  asyut_clock_gate u_rsp_gate (.clk(clk), .enable(d_valid), .test_enable(1'b0), .gated_clk(rsp_clk));

  // X STAGE
  request_t x_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
    end else begin
      x_valid <= req_valid;
    end
  end

  always_ff @(posedge x_clk) begin
    x_request <= req;
  end

  // T STAGE
  logic t_valid;
  request_t t_request;
  logic [SLOT_BITS-1:0] t_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= x_valid;
    end
  end

  always_ff @(posedge t_clk) begin
    t_request <= x_request;
    t_slot <= slot_of(x_request.addr);
  end

  // TAG CHECK
  // The tag word read for T, or for the engine's lookup, sits in the slot's capture flops.
  logic [SLOT_BITS-1:0] view_slot;
  logic [63:0] tag_word;
  tag_check_t [WAYS-1:0] tag_view;
  logic [WAYS-1:0][17:0] tag_stored;

  assign view_slot = engine_active ? engine_slot : t_slot;
  assign tag_word = tag_capture[slot_index(view_slot)];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_stored[w] = tag_word[w * 32 +: 18];
      tag_view[w] = tag_decode(tag_word[w * 32 +: 18], tag_word[w * 32 + 18 +: 6]);
    end
  end

  // M DECISION
  logic [5:0] t_set;
  logic [WAYS-1:0] t_state_valid;
  logic [WAYS-1:0] t_state_dirty;
  logic [WAYS-1:0] t_state_spec;
  logic [WAYS-1:0] t_match;
  logic t_tag_error;
  logic t_way;
  logic t_noop;
  logic t_join;
  logic t_hit;

  assign t_set = set_of(t_request.addr);
  assign lookup_set = engine_active ? set_of(engine_request.addr) : t_set;
  assign t_state_valid = lookup_valid[slot_index(t_slot)];
  assign t_state_dirty = lookup_dirty[slot_index(t_slot)];
  assign t_state_spec = lookup_spec[slot_index(t_slot)];

  always_comb begin
    t_tag_error = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      t_match[w] = t_state_valid[w] && tag_stored[w] == t_request.addr[31:14];
      if (t_state_valid[w] && (tag_view[w].corrected || tag_view[w].uncorrectable)) begin
        t_tag_error = 1'b1;
      end
    end
  end

  // A request that matches a queued line waits behind it, hit or not, and a store to a Dirty line
  // goes to the engine, which copies the line out first.
  assign t_way = t_match[1];
  assign t_noop = t_request.write && t_request.be == 8'h00;
  assign t_join = t_valid && !t_noop
               && (t_tag_error || !(|t_match) || queue_match
                   || (t_request.write && t_state_dirty[t_way] && !t_state_spec[t_way]));
  assign t_hit = t_valid && !t_join && |t_match && !t_tag_error;
  assign compare_line = engine_active ? line_of(engine_request.addr) : line_of(t_request.addr);
  assign enqueue_valid = t_join;

  // M ACTION
  request_t a_request;
  logic [SLOT_BITS-1:0] a_slot;
  logic [5:0] a_set;
  logic a_way;
  action_t a_action;
  logic a_read;
  logic a_store;

  assign a_valid = serve_valid || (t_valid && !t_join);
  assign a_request = serve_valid ? engine_request : t_request;
  assign a_slot = serve_valid ? engine_slot : t_slot;
  assign a_way = serve_valid ? serve_way : t_way;
  assign a_set = set_of(a_request.addr);

  always_comb begin
    if (serve_valid && serve_fail) begin
      a_action = ACTION_FAIL;
    end else if (!serve_valid && t_noop) begin
      a_action = ACTION_ANSWER;
    end else if (!a_request.write) begin
      a_action = ACTION_LOAD;
    end else if (whole_halves(a_request.be)) begin
      a_action = ACTION_STORE;
    end else begin
      a_action = ACTION_MERGE;
    end
  end

  assign a_read = a_valid && (a_action == ACTION_LOAD || a_action == ACTION_MERGE);
  assign a_store = a_valid && a_action == ACTION_STORE;

  // D STAGE
  request_t m_request;
  action_t m_action;
  logic [SLOT_BITS-1:0] m_slot;
  logic m_way;
  request_t d_request;
  action_t d_action;
  logic [SLOT_BITS-1:0] d_slot;
  logic d_way;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
      d_valid <= 1'b0;
    end else begin
      m_valid <= a_valid;
      d_valid <= m_valid;
    end
  end

  always_ff @(posedge m_clk) begin
    m_request <= a_request;
    m_action <= a_action;
    m_slot <= a_slot;
    m_way <= a_way;
  end

  always_ff @(posedge d_clk) begin
    d_request <= m_request;
    d_action <= m_action;
    d_slot <= m_slot;
    d_way <= m_way;
  end

  // WORD CHECK
  // The selection follows each read by two edges, so it points at the capture flops loaded last.
  logic [SLOT_BITS-1:0] read_slot;
  logic read_way;
  logic [SLOT_BITS-1:0] word_slot;
  logic word_way;
  logic [63:0] word_data;
  logic [13:0] word_code;
  half_check_t [1:0] word_view;
  logic word_double;
  logic word_single;

  assign word_data = data_capture[slot_index(word_slot)][word_way];
  assign word_code = code_from_macro(code_capture[slot_index(word_slot)][word_way]);
  assign word_view[0] = half_decode(word_data[31:0], word_code[6:0]);
  assign word_view[1] = half_decode(word_data[63:32], word_code[13:7]);
  assign word_double = word_view[1].uncorrectable || word_view[0].uncorrectable;
  assign word_single = (word_view[1].corrected || word_view[0].corrected) && !word_double;

  // E STAGE
  logic [5:0] d_set;
  logic d_read;
  logic e_double;
  logic e_single;
  logic [63:0] e_word;
  logic [63:0] e_merged;
  logic [13:0] e_merged_code;
  logic e_write;
  logic e_clean;
  logic e_lost;
  logic e_overlap;
  logic e_invalidate;
  logic e_fail;
  logic e_speculative;

  assign d_set = set_of(d_request.addr);
  assign d_read = d_valid && (d_action == ACTION_LOAD || d_action == ACTION_MERGE);
  assign e_double = d_read && word_double;
  assign e_single = d_read && word_single;
  assign e_word = {word_view[1].data, word_view[0].data};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      e_merged[i * 8 +: 8] = d_request.be[i] ? d_request.wdata[i * 8 +: 8] : e_word[i * 8 +: 8];
    end
  end

  // The merged word's code is encoded beside the check, not behind the correction, so that the
  // path from the capture flops to the code macro's pins holds one syndrome and no encoder after it.
  assign e_merged_code = {half_merge_encode(word_data[63:32], word_code[13:7], d_request.wdata[63:32], d_request.be[7:4]),
                          half_merge_encode(word_data[31:0], word_code[6:0], d_request.wdata[31:0], d_request.be[3:0])};

  // A double error in a Clean line invalidates it, unless a store at M makes it Speculative in this cycle.
  assign e_write = d_valid && d_action == ACTION_MERGE && !word_double;
  assign e_clean = check_valid[slot_index(d_slot)][d_way] && !check_dirty[slot_index(d_slot)][d_way];
  assign e_lost = e_double && check_valid[slot_index(d_slot)][d_way] && check_dirty[slot_index(d_slot)][d_way] && !check_spec[slot_index(d_slot)][d_way];
  assign e_overlap = a_store && a_slot == d_slot && a_set == d_set && a_way == d_way;
  assign e_invalidate = e_double && e_clean && !e_overlap;
  assign e_fail = d_valid && d_action == ACTION_FAIL;
  assign e_speculative = e_double && check_valid[slot_index(d_slot)][d_way] && check_spec[slot_index(d_slot)][d_way];

  // RESPONSE, ERRORS AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      error_recoverable <= 1'b0;
      error_speculative <= 1'b0;
      error_lost <= 1'b0;
      events <= '0;
    end else begin
      rsp_valid <= d_valid;
      error_recoverable <= e_double || e_fail || engine_recoverable;
      error_speculative <= e_speculative || engine_recoverable;
      error_lost <= e_lost || engine_lost;
      events.hit <= t_hit;
      events.miss <= t_join;
      events.writeback <= 1'b0;
      events.corrected <= e_single || engine_corrected;
      events.uncorrectable <= e_double || engine_uncorrectable;
      events.log_valid <= e_single || e_double || engine_log;
      if (e_single || e_double) begin
        events.log_tag <= 1'b0;
        events.log_lost <= e_lost;
        events.log_set <= d_set;
        events.log_way <= d_way;
        events.log_addr <= d_request.addr;
      end else begin
        events.log_tag <= engine_log_tag;
        events.log_lost <= engine_log_lost;
        events.log_set <= set_of(engine_log_addr);
        events.log_way <= engine_log_way;
        events.log_addr <= engine_log_addr;
      end
    end
  end

  always_ff @(posedge rsp_clk) begin
    rsp.port <= d_request.port;
    rsp.seq <= d_request.seq;
    rsp.rdata <= (d_action == ACTION_LOAD) ? e_word : '0;
    rsp.status <= (e_double || d_action == ACTION_FAIL) ? STATUS_UNCORRECTABLE : STATUS_OK;
  end

  // ISSUE CONTROL
  // A port may issue only while its share could take every request of it in X and T, the one
  // crossing now and one more. X also skips the two cycles behind a store that merges at E.
  logic merge_block;
  logic [3:0] share_ok;

  assign merge_block = (req_valid && merge_store(req.write, req.be)) || (x_valid && merge_store(x_request.write, x_request.be));

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      int pending;
      int free;
      pending = 1;
      free = int'(free_count[p]);
      if (x_valid && x_request.port == 2'(p)) begin
        pending++;
      end
      if (req_valid && req.port == 2'(p)) begin
        pending++;
      end
      if (t_join && t_request.port == 2'(p)) begin
        free--;
      end
      share_ok[p] = free >= pending;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= '1;
    end else begin
      accept <= share_ok & {4{!engine_want_next && !merge_block}};
    end
  end

  assign pipeline_empty = !x_valid && !t_valid && !m_valid && !d_valid;

  // ISSUE AND MACRO CHECKS
  issue_accepted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !req_valid || accept[req.port]);
  one_data_command: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(engine_data_enable && e_write) && !(engine_data_enable && (a_read || a_store)) && !(e_write && (a_read || a_store)));

  // MISS QUEUE
  // The queue changes only with an entry in it or one joining, so it has a leaf gate of its own. The
  // gate also opens in reset, because a two-state simulation may give the reset no falling edge. Its
  // test enable is tied here, and the flow connects it to scan_en.
  logic queue_clk;

  asyut_clock_gate u_queue_gate (
    .clk(clk),
    .enable(enqueue_valid || (|queue_busy) || !rst_n),
    .test_enable(1'b0),
    .gated_clk(queue_clk)
  );

  asyut_miss_queue #(.SLOTS(SLOTS)) u_miss_queue (
    .clk(queue_clk),
    .rst_n(rst_n),
    .compare_line(compare_line),
    .line_match(queue_match),
    .enqueue_valid(enqueue_valid),
    .enqueue_request(t_request),
    .free_count(free_count),
    .retry_parked(retry_parked),
    .follow(engine_active),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .pick_request(pick_request),
    .take_valid(take_valid),
    .take_entry(take_entry),
    .dequeue_valid(dequeue_valid),
    .dequeue_entry(dequeue_entry),
    .park_valid(park_valid),
    .park_entry(park_entry),
    .parked_ports(parked_ports),
    .slot_busy(queue_busy)
  );

  // MISS ENGINE
  // The engine's registers change only with an entry in the queue or outside idle, so it has a leaf gate
  // opened by those terms, and in reset for the same reason as the queue's gate. The gate also opens in
  // the cycle after the engine returns to idle. No register needs that edge now, because the read-out and
  // fill staging flops settle before the engine can reach idle, but it costs one edge a miss and keeps
  // the gate right if those flops change.
  logic engine_clk;
  logic engine_busy_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_busy_before <= 1'b0;
    end else begin
      engine_busy_before <= engine_busy;
    end
  end

  asyut_clock_gate u_engine_gate (
    .clk(clk),
    .enable((|queue_busy) || engine_busy || engine_busy_before || !rst_n),
    .test_enable(1'b0),
    .gated_clk(engine_clk)
  );

  asyut_miss_engine #(.PIPELINES(PIPELINES)) u_miss_engine (
    .clk(engine_clk),
    .rst_n(rst_n),
    .pick_valid(pick_valid),
    .pick_entry(pick_entry),
    .pick_request(pick_request),
    .take_valid(take_valid),
    .take_entry(take_entry),
    .dequeue_valid(dequeue_valid),
    .dequeue_entry(dequeue_entry),
    .park_valid(park_valid),
    .park_entry(park_entry),
    .retry_parked(retry_parked),
    .want_next(engine_want_next),
    .active(engine_active),
    .busy(engine_busy),
    .pipeline_empty(pipeline_empty),
    .request(engine_request),
    .slot(engine_slot),
    .tag_enable(engine_tag_enable),
    .tag_write(engine_tag_write),
    .tag_wdata(engine_tag_wdata),
    .tag_view(tag_view),
    .data_enable(engine_data_enable),
    .data_write(engine_data_write),
    .data_way(engine_data_way),
    .data_addr(engine_data_addr),
    .data_wdata(engine_data_wdata),
    .code_wdata(engine_code_wdata),
    .word_view(word_view),
    .word_view_code(word_code),
    .state_valid(lookup_valid[slot_index(engine_slot)]),
    .state_dirty(lookup_dirty[slot_index(engine_slot)]),
    .state_spec(lookup_spec[slot_index(engine_slot)]),
    .state_lru(lookup_lru[slot_index(engine_slot)]),
    .update_valid(engine_update_valid),
    .update_ways(engine_update_ways),
    .update_state(engine_update_state),
    .touch_valid(engine_touch_valid),
    .touch_way(engine_touch_way),
    .serve_valid(serve_valid),
    .serve_fail(serve_fail),
    .serve_way(serve_way),
    .drop_speculative_victims(drop_speculative_victims),
    .vb_entry_state(vb_entry_state),
    .vb_entry_line(vb_entry_line),
    .vb_full(vb_full),
    .vb_reserve_valid(vb_reserve_valid),
    .vb_reserve_ready(vb_reserve_ready),
    .vb_push_valid(vb_push_valid),
    .vb_push_line(vb_push_line),
    .vb_push_data(vb_push_data),
    .vb_push_code(vb_push_code),
    .vb_push_last(vb_push_last),
    .vb_push_ready(vb_push_ready),
    .vb_fetch_valid(vb_fetch_valid),
    .vb_fetch_entry(vb_fetch_entry),
    .vb_fetch_ready(vb_fetch_ready),
    .vb_fill_valid(vb_fill_valid),
    .vb_fill_data(vb_fill_data),
    .vb_fill_code(vb_fill_code),
    .vb_fill_last(vb_fill_last),
    .vb_fill_speculative(vb_fill_speculative),
    .mem_read_valid(mem_read_valid),
    .mem_read_line(mem_read_line),
    .mem_read_ready(mem_read_ready),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_data(mem_fill_data),
    .mem_fill_last(mem_fill_last),
    .mem_fill_error(mem_fill_error),
    .wb_push_valid(wb_push_valid),
    .wb_push_line(wb_push_line),
    .wb_push_data(wb_push_data),
    .wb_push_last(wb_push_last),
    .wb_push_ready(wb_push_ready),
    .wb_entry_valid(wb_entry_valid),
    .wb_entry_line(wb_entry_line),
    .event_corrected(engine_corrected),
    .event_uncorrectable(engine_uncorrectable),
    .event_log(engine_log),
    .event_log_tag(engine_log_tag),
    .event_log_lost(engine_log_lost),
    .event_log_way(engine_log_way),
    .event_log_addr(engine_log_addr),
    .error_recoverable(engine_recoverable),
    .error_lost(engine_lost)
  );

  // LINE STATE WRITES
  always_comb begin
    if (engine_update_valid) begin
      update_valid = 1'b1;
      update_slot = engine_slot;
      update_set = set_of(engine_request.addr);
      update_ways = engine_update_ways;
      update_state = engine_update_state;
    end else begin
      update_valid = a_store;
      update_slot = a_slot;
      update_set = a_set;
      update_ways = a_way ? 2'b10 : 2'b01;
      update_state = 3'b111;
    end
    if (engine_touch_valid) begin
      touch_valid = 1'b1;
      touch_slot = engine_slot;
      touch_set = set_of(engine_request.addr);
      touch_way = engine_touch_way;
    end else begin
      touch_valid = a_read || a_store;
      touch_slot = a_slot;
      touch_set = a_set;
      touch_way = a_way;
    end
  end

  // MACRO COMMANDS
  // X reads the tag of the request crossing now. M, the merge at E and the engine share the data
  // and code macros, and never in one cycle: the engine waits for X to E to empty, and X skips
  // the two cycles behind a merging store.
  logic [SLOT_BITS-1:0] req_slot;
  logic [63:0] store_mask;
  logic [15:0] store_code_mask;

  assign req_slot = slot_of(req.addr);
  assign tag_addr = engine_tag_enable ? set_of(engine_request.addr) : set_of(req.addr);
  assign tag_wdata = engine_tag_wdata;
  assign store_mask = {{32{a_request.be[7:4] == 4'hF}}, {32{a_request.be[3:0] == 4'hF}}};
  assign store_code_mask = {1'b0, {7{a_request.be[7:4] == 4'hF}}, 1'b0, {7{a_request.be[3:0] == 4'hF}}};

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      tag_enable[j] = (req_valid && req_slot == SLOT_BITS'(j))
                   || (engine_tag_enable && engine_slot == SLOT_BITS'(j));
      tag_write[j] = engine_tag_enable && engine_tag_write && engine_slot == SLOT_BITS'(j);
      for (int w = 0; w < WAYS; w++) begin
        data_enable[j][w] = (engine_data_enable && engine_slot == SLOT_BITS'(j) && engine_data_way == 1'(w))
                         || (e_write && d_slot == SLOT_BITS'(j) && d_way == 1'(w))
                         || ((a_read || a_store) && a_slot == SLOT_BITS'(j) && a_way == 1'(w));
        data_write[j][w] = (engine_data_enable && engine_data_write && engine_slot == SLOT_BITS'(j) && engine_data_way == 1'(w))
                        || (e_write && d_slot == SLOT_BITS'(j) && d_way == 1'(w))
                        || (a_store && a_slot == SLOT_BITS'(j) && a_way == 1'(w));
      end
    end
  end

  logic [13:0] store_code;

  assign store_code = word_encode(a_request.wdata);

  merge_code: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !e_write || e_merged_code == word_encode(e_merged));

  always_comb begin
    if (engine_data_enable) begin
      data_addr = engine_data_addr;
      data_wdata = engine_data_wdata;
      data_mask = '1;
      code_wdata = code_to_macro(engine_code_wdata);
      code_mask = '1;
    end else if (e_write) begin
      data_addr = {d_set, d_request.addr[5:3]};
      data_wdata = e_merged;
      data_mask = '1;
      code_wdata = code_to_macro(e_merged_code);
      code_mask = '1;
    end else begin
      data_addr = {a_set, a_request.addr[5:3]};
      data_wdata = a_request.wdata;
      data_mask = store_mask;
      code_wdata = code_to_macro(store_code);
      code_mask = store_code_mask;
    end
  end

  // READ TRACKING
  always_ff @(posedge clk) begin
    if (engine_data_enable && !engine_data_write) begin
      read_slot <= engine_slot;
      read_way <= engine_data_way;
    end else if (a_read) begin
      read_slot <= a_slot;
      read_way <= a_way;
    end
    word_slot <= read_slot;
    word_way <= read_way;
  end

  // ERROR INJECTION
  // The flip sits on the target macro's data pins whenever injection is armed, and counts only at a
  // write, so the write decision stays off the data path. The used flag holds the bank busy until
  // the control registers clear armed, so it is never left set with the clock stopped.
  logic inject_used;
  logic inject_open;
  logic inject_write;
  logic [63:0] inject_flip;
  logic [SLOTS-1:0] inject_tag;
  logic [SLOTS-1:0][WAYS-1:0] inject_data;
  logic [SLOTS-1:0][WAYS-1:0] inject_code;

  assign inject_open = inject.armed && !inject_used;
  assign inject_flip = (64'd1 << inject.bit_first) | (inject.flip_second ? (64'd1 << inject.bit_second) : 64'd0);

  always_comb begin
    inject_write = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      logic target_bank;
      target_bank = inject_open && inject.bank == 2'(INDEX + j * PIPELINES);
      inject_tag[j] = target_bank && inject.target == INJECT_TAG;
      tag_pin_wdata[j] = tag_wdata ^ (inject_tag[j] ? inject_flip : 64'd0);
      if (inject_tag[j] && tag_write[j]) begin
        inject_write = 1'b1;
      end
      for (int w = 0; w < WAYS; w++) begin
        inject_data[j][w] = target_bank && inject.target == INJECT_DATA && inject.way == 1'(w);
        inject_code[j][w] = target_bank && inject.target == INJECT_CODE && inject.way == 1'(w);
        data_pin_wdata[j][w] = data_wdata ^ (inject_data[j][w] ? inject_flip : 64'd0);
        code_pin_wdata[j][w] = code_wdata ^ (inject_code[j][w] ? inject_flip[15:0] : 16'd0);
        if ((inject_data[j][w] || inject_code[j][w]) && data_write[j][w]) begin
          inject_write = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_done <= inject_write;
      if (inject_write) begin
        inject_used <= 1'b1;
      end else if (!inject.armed) begin
        inject_used <= 1'b0;
      end
    end
  end

  // MEMORY BIST
  // Compare and expect arrive with the read command and are delayed two edges, to meet the word in
  // the capture flops. A 64-word tag macro takes only the first eighth of the March addresses.
  logic [SLOTS-1:0] bist_tag_enable;
  logic [SLOTS-1:0] bist_data_enable;
  logic [SLOTS-1:0] bist_compare_sent;
  logic [SLOTS-1:0] bist_compare_captured;
  logic [SLOTS-1:0] bist_tag_sent;
  logic [SLOTS-1:0] bist_tag_captured;
  logic bist_expect_sent;
  logic bist_expect_captured;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      bist_data_enable[j] = bist.memory_enable && bist_select[j];
      bist_tag_enable[j] = bist_data_enable[j] && bist.addr[8:6] == 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_compare_sent <= '0;
      bist_compare_captured <= '0;
      bist_tag_sent <= '0;
      bist_tag_captured <= '0;
      bist_expect_sent <= 1'b0;
      bist_expect_captured <= 1'b0;
      bist_fail <= '0;
    end else begin
      bist_compare_sent <= {SLOTS{bist.compare}} & bist_data_enable;
      bist_compare_captured <= bist_compare_sent;
      bist_tag_sent <= bist_tag_enable;
      bist_tag_captured <= bist_tag_sent;
      bist_expect_sent <= bist.expect_pattern;
      bist_expect_captured <= bist_expect_sent;
      for (int j = 0; j < SLOTS; j++) begin
        if (!bist_select[j]) begin
          bist_fail[j] <= '0;
        end else if (bist_compare_captured[j]) begin
          if (bist_tag_captured[j] && tag_capture[j] != {64{bist_expect_captured}}) begin
            bist_fail[j][0] <= 1'b1;
          end
          for (int w = 0; w < WAYS; w++) begin
            if (data_capture[j][w] != {64{bist_expect_captured}}) begin
              bist_fail[j][1 + 2 * w] <= 1'b1;
            end
            if (code_capture[j][w] != {16{bist_expect_captured}}) begin
              bist_fail[j][2 + 2 * w] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // CAPTURE FLOPS
  // The tag word is loaded only after a read. The data and code flops have nothing between the
  // macro pins and D, because the 512-word reads leave no room for an enable, so each way's flops
  // have a leaf gate opened by a read of that way at the last edge. A macro holds its output until
  // its next read, so the flops hold the same word as before.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_read <= '0;
      data_read <= '0;
    end else begin
      for (int j = 0; j < SLOTS; j++) begin
        tag_read[j] <= (tag_enable[j] && !tag_write[j]) || (bist_tag_enable[j] && bist.read);
        for (int w = 0; w < WAYS; w++) begin
          data_read[j][w] <= (data_enable[j][w] && !data_write[j][w]) || (bist_data_enable[j] && bist.read);
        end
      end
    end
  end

  // MACROS OF EACH BANK SERVED
  for (genvar j = 0; j < SLOTS; j++) begin : g_bank
    asyut_sram_64x64 u_tag_ram (
      .clk(clk),
      .enable(tag_enable[j]),
      .write(tag_write[j]),
      .read(!tag_write[j]),
      .addr(tag_addr),
      .wdata(tag_pin_wdata[j]),
      .mask('1),
      .rdata(tag_rdata[j]),
      .bist_enable(bist.enable),
      .bist_memory_enable(bist_tag_enable[j]),
      .bist_write(bist.write),
      .bist_read(bist.read),
      .bist_addr(bist.addr[5:0]),
      .bist_wdata({64{bist.pattern}}),
      .bist_mask('1)
    );

    always_ff @(posedge clk) begin
      if (tag_read[j]) begin
        tag_capture[j] <= tag_rdata[j];
      end
    end

    for (genvar w = 0; w < WAYS; w++) begin : g_way
      asyut_sram_512x64 u_data_ram (
        .clk(clk),
        .enable(data_enable[j][w]),
        .write(data_write[j][w]),
        .read(!data_write[j][w]),
        .addr(data_addr),
        .wdata(data_pin_wdata[j][w]),
        .mask(data_mask),
        .rdata(data_rdata[j][w]),
        .bist_enable(bist.enable),
        .bist_memory_enable(bist_data_enable[j]),
        .bist_write(bist.write),
        .bist_read(bist.read),
        .bist_addr(bist.addr),
        .bist_wdata({64{bist.pattern}}),
        .bist_mask('1)
      );

      asyut_sram_512x16 u_code_ram (
        .clk(clk),
        .enable(data_enable[j][w]),
        .write(data_write[j][w]),
        .read(!data_write[j][w]),
        .addr(data_addr),
        .wdata(code_pin_wdata[j][w]),
        .mask(code_mask),
        .rdata(code_rdata[j][w]),
        .bist_enable(bist.enable),
        .bist_memory_enable(bist_data_enable[j]),
        .bist_write(bist.write),
        .bist_read(bist.read),
        .bist_addr(bist.addr),
        .bist_wdata({16{bist.pattern}}),
        .bist_mask('1)
      );

      logic capture_clk;

      asyut_clock_gate u_capture_gate (
        .clk(clk),
        .enable(data_read[j][w]),
        .test_enable(1'b0),
        .gated_clk(capture_clk)
      );

      always_ff @(posedge capture_clk) begin
        data_capture[j][w] <= data_rdata[j][w];
        code_capture[j][w] <= code_rdata[j][w];
      end
    end

    // LINE STATE
    asyut_line_state u_line_state (
      .clk(state_clk[j]),
      .rst_n(rst_n),
      .lookup_set(lookup_set),
      .lookup_valid(lookup_valid[j]),
      .lookup_dirty(lookup_dirty[j]),
      .lookup_spec(lookup_spec[j]),
      .lookup_lru(lookup_lru[j]),
      .check_set(d_set),
      .check_valid(check_valid[j]),
      .check_dirty(check_dirty[j]),
      .check_spec(check_spec[j]),
      .update_valid(update_valid && update_slot == SLOT_BITS'(j)),
      .update_set(update_set),
      .update_ways(update_ways),
      .update_state(update_state),
      .touch_valid(touch_valid && touch_slot == SLOT_BITS'(j)),
      .touch_set(touch_set),
      .touch_way(touch_way),
      .mark_invalid(e_invalidate && d_slot == SLOT_BITS'(j)),
      .mark_speculative(e_write && d_slot == SLOT_BITS'(j)),
      .mark_set(d_set),
      .mark_way(d_way),
      .apply_commit(apply_commit[j]),
      .apply_rollback(apply_rollback[j]),
      .clear_all(bist_clear_state),
      .any_dirty(bank_dirty[j])
    );

    // BANK ACTIVITY
    assign bank_busy[j] = (x_valid && slot_of(x_request.addr) == SLOT_BITS'(j))
                       || (t_valid && t_slot == SLOT_BITS'(j))
                       || (m_valid && m_slot == SLOT_BITS'(j))
                       || (d_valid && d_slot == SLOT_BITS'(j))
                       || queue_busy[j]
                       || (engine_busy && engine_slot == SLOT_BITS'(j))
                       || (j == 0 && inject_used);
  end

endmodule

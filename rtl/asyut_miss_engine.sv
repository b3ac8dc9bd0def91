// Miss engine of one bank pipeline: lookups, victims, pushes, refills and fill writes, one entry at a time.
module asyut_miss_engine import asyut_pkg::*, asyut_secded_pkg::*; #(
  parameter int PIPELINES = 4,
  localparam int SLOTS = BANKS / PIPELINES,
  localparam int SLOT_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1,
  localparam int ENTRY_BITS = $clog2(PORTS * MISS_SHARE)
) (
  input  logic clk,
  input  logic rst_n,

  // MISS QUEUE
  input  logic pick_valid,
  input  logic [ENTRY_BITS-1:0] pick_entry,
  input  request_t pick_request,
  output logic take_valid,
  output logic [ENTRY_BITS-1:0] take_entry,
  output logic dequeue_valid,
  output logic [ENTRY_BITS-1:0] dequeue_entry,
  output logic park_valid,
  output logic [ENTRY_BITS-1:0] park_entry,
  output logic retry_parked,

  // BANK OWNERSHIP
  output logic want_next,                    // loads the accept flops, so X stops in the same cycle as want
  output logic active,                       // the bank is owned and X to M are empty
  output logic busy,
  input  logic pipeline_empty,
  output request_t request,
  output logic [SLOT_BITS-1:0] slot,

  // TAG MACRO OF THE SLOT, AT THE REQUEST'S SET
  output logic tag_enable,
  output logic tag_write,
  output logic [63:0] tag_wdata,
  input  tag_check_t [WAYS-1:0] tag_view,

  // DATA AND CODE MACROS OF THE SLOT
  output logic data_enable,
  output logic data_write,
  output logic data_way,
  output logic [8:0] data_addr,
  output logic [63:0] data_wdata,
  output logic [13:0] code_wdata,
  input  half_check_t [1:0] word_view,
  input  logic [13:0] word_view_code,

  // LINE STATE OF THE SLOT, AT THE REQUEST'S SET
  input  logic [WAYS-1:0] state_valid,
  input  logic [WAYS-1:0] state_dirty,
  input  logic [WAYS-1:0] state_spec,
  input  logic state_lru,
  output logic update_valid,
  output logic [WAYS-1:0] update_ways,
  output logic [2:0] update_state,
  output logic touch_valid,
  output logic touch_way,

  // REQUESTS HANDED TO M
  output logic serve_valid,
  output logic serve_fail,
  output logic serve_way,

  // VICTIM BUFFER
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

  // MEMORY INTERFACE AND WRITEBACK BUFFER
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

  // ERRORS
  output logic event_corrected,
  output logic event_uncorrectable,
  output logic event_log,
  output logic event_log_tag,
  output logic event_log_lost,
  output logic event_log_way,
  output logic [31:3] event_log_addr,
  output logic error_recoverable,
  output logic error_lost
);

  typedef enum logic [4:0] {
    IDLE,
    WAIT_BANK,                               // X stopped, waiting for X to E to empty
    TAG_WAIT,
    TAG_VIEW,
    TAG_CHECK,                               // mend tag errors one way at a time, then decide
    RESERVE,
    COPY_WAIT,                               // check that neither buffer holds the line
    COPY_HOLD,                               // bank given back until the older copy has left
    CHOOSE,
    READOUT,
    SERVE,
    DRAIN,
    PUSH,
    SOURCE,
    FETCH,
    MEM_READ,
    FILL,
    FILL_BANK,
    WRITE_FILL,
    FAIL_BANK,
    FAIL_ANSWER,
    FAIL_NEXT
  } engine_state_t;

  typedef enum logic [1:0] {
    PUSH_NONE,
    PUSH_WRITEBACK,
    PUSH_VICTIM
  } push_kind_t;

  engine_state_t state;
  engine_state_t state_next;
  logic [ENTRY_BITS-1:0] entry;
  push_kind_t push_kind;
  logic way;                                 // hit way, or the victim way that the fill takes
  logic copy_store;                          // a store to a Dirty line, copied out before it writes
  logic [LINE_BITS-1:0] copy_line;
  tag_check_t [WAYS-1:0] view;
  logic [WAYS-1:0] mended;
  logic [3:0] issue_count;
  logic [3:0] fill_count;
  logic [3:0] push_count;
  logic read_sent;
  logic [2:0] read_sent_word;
  logic read_captured;
  logic [2:0] read_captured_word;
  logic from_victim_buffer;
  logic fill_speculative;
  logic fill_failed;
  logic [2:0] fetch_entry;

  // LINE BUFFER
  logic [WORDS-1:0][63:0] line_data;
  logic [WORDS-1:0][CODE_BITS-1:0] line_code;
  logic [WORDS-1:0] line_corrected;
  logic [WORDS-1:0] line_uncorrectable;

  // REQUEST FIELDS
  logic [5:0] set;
  logic [17:0] tag;
  logic [LINE_BITS-1:0] line;

  assign set = set_of(request.addr);
  assign tag = request.addr[31:14];
  assign line = line_of(request.addr);
  assign slot = SLOT_BITS'(int'(bank_of(request.addr)) / PIPELINES);

  // LOOKUP
  // The tag word is checked in TAG_VIEW and held, so that mending and the decision start from flops.
  logic [WAYS-1:0] tag_error;
  logic [WAYS-1:0] hit;
  logic present;
  logic hit_way;
  logic mend_way;
  logic victim_way;
  logic [WAYS-1:0] clean;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      tag_error[w] = state_valid[w] && (view[w].corrected || view[w].uncorrectable) && !mended[w];
      hit[w] = state_valid[w] && view[w].tag == tag;
      clean[w] = state_valid[w] && !state_dirty[w];
    end
  end

  assign present = |hit;
  assign hit_way = hit[1];
  assign mend_way = !tag_error[0];

  // Victim order: an Invalid way, then a Clean way, then the LRU way.
  always_comb begin
    if (!state_valid[0]) begin
      victim_way = 1'b0;
    end else if (!state_valid[1]) begin
      victim_way = 1'b1;
    end else if (clean[0] && !clean[1]) begin
      victim_way = 1'b0;
    end else if (clean[1] && !clean[0]) begin
      victim_way = 1'b1;
    end else begin
      victim_way = state_lru;
    end
  end

  // BUFFER MATCHES
  logic copy_outside;
  logic [VB_LINES-1:0] vb_match;
  logic [2:0] vb_match_entry;
  logic fetch_entry_holds;

  always_comb begin
    copy_outside = 1'b0;
    vb_match_entry = '0;
    for (int e = 0; e < VB_LINES; e++) begin
      vb_match[e] = vb_entry_state[e] != VB_FREE && vb_entry_line[e] == line;
      if (vb_entry_state[e] != VB_FREE && vb_entry_line[e] == copy_line) begin
        copy_outside = 1'b1;
      end
      if (vb_match[e]) begin
        vb_match_entry = 3'(e);
      end
    end
    for (int b = 0; b < WB_LINES; b++) begin
      if (wb_entry_valid[b] && wb_entry_line[b] == copy_line) begin
        copy_outside = 1'b1;
      end
    end
  end

  assign fetch_entry_holds = vb_match[fetch_entry];

  // FILL STAGING
  // Each fill beat is held for a cycle before its check and code, since it arrives late from the buffers.
  logic fill_beat;
  logic fill_last;
  logic staged;
  logic [2:0] staged_word;
  logic [63:0] staged_data;
  logic [CODE_BITS-1:0] staged_code;
  half_check_t [1:0] staged_check;
  logic staged_double;
  logic staged_single;
  logic [63:0] staged_corrected;

  assign fill_beat = state == FILL && (from_victim_buffer ? vb_fill_valid : mem_fill_valid);
  assign fill_last = from_victim_buffer ? vb_fill_last : mem_fill_last;
  assign staged_check[0] = half_decode(staged_data[31:0], staged_code[6:0]);
  assign staged_check[1] = half_decode(staged_data[63:32], staged_code[13:7]);
  assign staged_double = from_victim_buffer && (staged_check[1].uncorrectable || staged_check[0].uncorrectable);
  assign staged_single = from_victim_buffer && (staged_check[1].corrected || staged_check[0].corrected) && !staged_double;
  assign staged_corrected = from_victim_buffer ? {staged_check[1].data, staged_check[0].data} : staged_data;

  // WORDS INTO THE LINE BUFFER
  // Read-out and fill never overlap, so they share one encoder. A word with a double error keeps its code.
  logic readout_double;
  logic readout_single;
  logic [63:0] readout_data;
  logic [63:0] encode_data;
  logic [CODE_BITS-1:0] encode_code;

  assign readout_double = word_view[1].uncorrectable || word_view[0].uncorrectable;
  assign readout_single = (word_view[1].corrected || word_view[0].corrected) && !readout_double;
  assign readout_data = {word_view[1].data, word_view[0].data};
  assign encode_data = (state == READOUT) ? readout_data : staged_corrected;
  assign encode_code = word_encode(encode_data);

  // LINE BUFFER READ
  logic [2:0] line_word;
  logic [63:0] line_word_data;
  logic [CODE_BITS-1:0] line_word_code;

  assign line_word = (state == PUSH) ? push_count[2:0] : fill_count[2:0];
  assign line_word_data = line_data[line_word];
  assign line_word_code = line_code[line_word];

  // CONTROL
  logic readout_done;
  logic push_done;
  logic push_beat;
  logic fill_done;

  assign readout_done = read_captured && read_captured_word == 3'd7;
  assign push_beat = (push_kind == PUSH_VICTIM) ? vb_push_ready : wb_push_ready;
  assign push_done = push_kind == PUSH_NONE || (push_beat && push_count == 4'd7);
  assign fill_done = fill_beat && fill_last;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (pick_valid) begin
          state_next = WAIT_BANK;
        end
      end
      WAIT_BANK: begin
        if (pipeline_empty) begin
          state_next = TAG_WAIT;
        end
      end
      TAG_WAIT: begin
        state_next = TAG_VIEW;
      end
      TAG_VIEW: begin
        state_next = TAG_CHECK;
      end
      TAG_CHECK: begin
        if (|tag_error) begin
          state_next = TAG_CHECK;
        end else if (present && request.write && state_dirty[hit_way] && !state_spec[hit_way]) begin
          state_next = COPY_WAIT;
        end else if (present) begin
          state_next = SERVE;
        end else if (state_valid[victim_way] && state_dirty[victim_way]
                     && !(state_spec[victim_way] && drop_speculative_victims)) begin
          state_next = COPY_WAIT;
        end else begin
          state_next = CHOOSE;
        end
      end
      RESERVE: begin
        if (vb_reserve_ready) begin
          state_next = CHOOSE;
        end else if (drop_speculative_victims) begin
          state_next = CHOOSE;
        end else if (vb_full) begin
          state_next = IDLE;
        end
      end
      COPY_WAIT: begin
        if (copy_outside) begin
          state_next = COPY_HOLD;
        end else if (copy_store) begin
          state_next = READOUT;
        end else if (push_kind == PUSH_VICTIM) begin
          state_next = RESERVE;
        end else begin
          state_next = CHOOSE;
        end
      end
      COPY_HOLD: begin
        if (!copy_outside) begin
          state_next = WAIT_BANK;
        end
      end
      CHOOSE: begin
        state_next = (push_kind == PUSH_NONE) ? SOURCE : READOUT;
      end
      READOUT: begin
        if (readout_done) begin
          state_next = copy_store ? SERVE : PUSH;
        end
      end
      SERVE: begin
        state_next = DRAIN;
      end
      DRAIN: begin
        if (pipeline_empty) begin
          if (copy_store) begin
            state_next = PUSH;
          end else if (pick_valid) begin
            state_next = WAIT_BANK;
          end else begin
            state_next = IDLE;
          end
        end
      end
      PUSH: begin
        if (push_done) begin
          state_next = copy_store ? IDLE : SOURCE;
        end
      end
      SOURCE: begin
        state_next = (|vb_match) ? FETCH : MEM_READ;
      end
      FETCH: begin
        if (vb_fetch_valid && vb_fetch_ready) begin
          state_next = FILL;
        end else if (!fetch_entry_holds) begin
          state_next = SOURCE;
        end
      end
      MEM_READ: begin
        if (mem_read_ready) begin
          state_next = FILL;
        end
      end
      FILL: begin
        if (fill_done) begin
          state_next = (fill_failed || (!from_victim_buffer && mem_fill_error)) ? FAIL_BANK : FILL_BANK;
        end
      end
      FILL_BANK: begin
        if (pipeline_empty && !staged) begin
          state_next = WRITE_FILL;
        end
      end
      WRITE_FILL: begin
        if (fill_count == 4'd7) begin
          state_next = WAIT_BANK;
        end
      end
      FAIL_BANK: begin
        if (pipeline_empty) begin
          state_next = FAIL_ANSWER;
        end
      end
      FAIL_ANSWER: begin
        state_next = FAIL_NEXT;
      end
      FAIL_NEXT: begin
        if (pick_valid) begin
          state_next = FAIL_ANSWER;
        end else if (pipeline_empty) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // BANK REQUEST
  // The accept flops load from want_next and the M stage steers by active, so neither may wait for
  // the lookup decisions in state_next. want_next is decoded from the present state and the few
  // inputs that move the engine between holding and releasing the bank, and active is a flop.
  always_comb begin
    want_next = 1'b0;
    case (state)
      IDLE: begin
        want_next = pick_valid;
      end
      WAIT_BANK, TAG_WAIT, TAG_VIEW, TAG_CHECK, SERVE, FILL_BANK, WRITE_FILL, FAIL_BANK, FAIL_ANSWER: begin
        want_next = 1'b1;
      end
      RESERVE: begin
        want_next = vb_reserve_ready || drop_speculative_victims || !vb_full;
      end
      COPY_WAIT, COPY_HOLD: begin
        want_next = !copy_outside;
      end
      CHOOSE: begin
        want_next = push_kind != PUSH_NONE;
      end
      READOUT: begin
        want_next = !readout_done || copy_store;
      end
      DRAIN: begin
        want_next = !pipeline_empty || (pick_valid && !copy_store);
      end
      FILL: begin
        want_next = fill_done;
      end
      FAIL_NEXT: begin
        want_next = pick_valid || !pipeline_empty;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= !(state_next inside {IDLE, WAIT_BANK, COPY_HOLD, PUSH, SOURCE, FETCH, MEM_READ, FILL, FILL_BANK, FAIL_BANK});
    end
  end

  assign busy = state != IDLE;

  want_decode: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    want_next == !(state_next inside {IDLE, COPY_HOLD, PUSH, SOURCE, FETCH, MEM_READ, FILL}));
  active_decode: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    active == !(state inside {IDLE, WAIT_BANK, COPY_HOLD, PUSH, SOURCE, FETCH, MEM_READ, FILL, FILL_BANK, FAIL_BANK}));

  // QUEUE HANDSHAKE
  // Outside IDLE the queue picks only entries of the engine's line, which are served while the bank is held.
  assign take_valid = pick_valid && (state == IDLE || (state == DRAIN && pipeline_empty && !copy_store) || state == FAIL_NEXT);
  assign take_entry = pick_entry;
  assign dequeue_valid = state == SERVE || state == FAIL_ANSWER;
  assign dequeue_entry = entry;
  assign park_valid = state == RESERVE && !vb_reserve_ready && !drop_speculative_victims && vb_full;
  assign park_entry = entry;
  assign retry_parked = !vb_full || drop_speculative_victims;

  assign serve_valid = state == SERVE || state == FAIL_ANSWER;
  assign serve_fail = state == FAIL_ANSWER;
  assign serve_way = way;

  // MACRO COMMANDS
  logic readout_issue;

  assign readout_issue = state == READOUT && !issue_count[3];
  assign tag_enable = (state == WAIT_BANK && pipeline_empty)
                   || (state == TAG_CHECK && |tag_error)
                   || (state == WRITE_FILL && fill_count == 4'd7);
  assign tag_write = state != WAIT_BANK;

  // Every tag write covers the whole word, the other way rewritten from the lookup, so that an
  // injected flip lands in whichever way it names.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      if (state == WRITE_FILL && way == 1'(w)) begin
        tag_wdata[w * 32 +: 32] = tag_entry(tag);
      end else begin
        tag_wdata[w * 32 +: 32] = tag_entry(view[w].tag);
      end
    end
  end

  assign data_enable = readout_issue || state == WRITE_FILL;
  assign data_write = state == WRITE_FILL;
  assign data_way = way;
  assign data_addr = {set, (state == WRITE_FILL) ? fill_count[2:0] : issue_count[2:0]};
  assign data_wdata = line_word_data;
  assign code_wdata = line_word_code;

  // LINE STATE COMMANDS
  logic mend_lost;
  logic mend_speculative;

  assign mend_lost = state_dirty[mend_way] && !state_spec[mend_way];
  assign mend_speculative = state_spec[mend_way];

  always_comb begin
    update_valid = 1'b0;
    update_ways = '0;
    update_state = 3'b000;
    if (state == TAG_CHECK && |tag_error && view[mend_way].uncorrectable) begin
      update_valid = 1'b1;
      update_ways[mend_way] = 1'b1;
    end else if (state == CHOOSE) begin
      update_valid = 1'b1;
      update_ways[way] = 1'b1;
    end else if (state == WRITE_FILL && fill_count == 4'd7) begin
      update_valid = 1'b1;
      update_ways[way] = 1'b1;
      update_state = {1'b1, fill_speculative, fill_speculative};
    end
  end

  assign touch_valid = state == WRITE_FILL && fill_count == 4'd7;
  assign touch_way = way;

  // BUFFER HANDSHAKES
  assign vb_reserve_valid = state == RESERVE;
  assign vb_push_valid = state == PUSH && push_kind == PUSH_VICTIM;
  assign vb_push_line = copy_line;
  assign vb_push_data = line_word_data;
  assign vb_push_code = line_word_code;
  assign vb_push_last = push_count == 4'd7;
  assign wb_push_valid = state == PUSH && push_kind == PUSH_WRITEBACK;
  assign wb_push_line = copy_line;
  assign wb_push_data = line_word_data;
  assign wb_push_last = push_count == 4'd7;
  assign vb_fetch_valid = state == FETCH && fetch_entry_holds;
  assign vb_fetch_entry = fetch_entry;
  assign mem_read_valid = state == MEM_READ;
  assign mem_read_line = line;

  // ERROR REPORTS
  // Tag errors and read-out errors are found while the bank is owned, and fill errors are
  // reported as the fill is written, so they never meet an error report from E.
  logic report_mend;
  logic report_readout;
  logic report_fill;
  logic [2:0] fill_word;

  assign fill_word = fill_count[2:0];
  assign report_mend = state == TAG_CHECK && |tag_error;
  assign report_readout = state == READOUT && read_captured && (readout_single || readout_double);
  assign report_fill = state == WRITE_FILL && (line_corrected[fill_word] || line_uncorrectable[fill_word]);

  always_comb begin
    event_corrected = 1'b0;
    event_uncorrectable = 1'b0;
    event_log = 1'b0;
    event_log_tag = 1'b0;
    event_log_lost = 1'b0;
    event_log_way = way;
    event_log_addr = request.addr;
    error_recoverable = 1'b0;
    error_lost = 1'b0;
    if (report_mend) begin
      event_corrected = view[mend_way].corrected;
      event_uncorrectable = view[mend_way].uncorrectable;
      event_log = 1'b1;
      event_log_tag = 1'b1;
      event_log_lost = view[mend_way].uncorrectable && mend_lost;
      event_log_way = mend_way;
      error_recoverable = view[mend_way].uncorrectable && mend_speculative;
      error_lost = view[mend_way].uncorrectable && mend_lost;
    end else if (report_readout) begin
      event_corrected = readout_single;
      event_uncorrectable = readout_double;
      event_log = 1'b1;
      event_log_lost = readout_double && push_kind == PUSH_WRITEBACK;
      event_log_addr = {copy_line, read_captured_word};
      error_recoverable = readout_double && push_kind == PUSH_VICTIM;
      error_lost = readout_double && push_kind == PUSH_WRITEBACK;
    end else if (report_fill) begin
      event_corrected = line_corrected[fill_word];
      event_uncorrectable = line_uncorrectable[fill_word];
      event_log = 1'b1;
      event_log_lost = line_uncorrectable[fill_word] && !fill_speculative;
      event_log_addr = {line, fill_word};
      error_recoverable = line_uncorrectable[fill_word] && fill_speculative;
      error_lost = line_uncorrectable[fill_word] && !fill_speculative;
    end
  end

  // ENGINE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      entry <= '0;
      push_kind <= PUSH_NONE;
      way <= 1'b0;
      copy_store <= 1'b0;
      mended <= '0;
      issue_count <= '0;
      fill_count <= '0;
      push_count <= '0;
      read_sent <= 1'b0;
      read_sent_word <= '0;
      read_captured <= 1'b0;
      read_captured_word <= '0;
      from_victim_buffer <= 1'b0;
      fill_speculative <= 1'b0;
      fill_failed <= 1'b0;
      fetch_entry <= '0;
      staged <= 1'b0;
      staged_word <= '0;
    end else begin
      state <= state_next;

      // entry taken from the queue
      if (take_valid) begin
        entry <= take_entry;
      end

      // lookup
      if (state == TAG_CHECK) begin
        if (|tag_error) begin
          mended[mend_way] <= 1'b1;
        end else begin
          mended <= '0;
          issue_count <= '0;
          push_count <= '0;
          if (present) begin
            way <= hit_way;
            copy_store <= request.write && state_dirty[hit_way] && !state_spec[hit_way];
            push_kind <= PUSH_WRITEBACK;
          end else begin
            way <= victim_way;
            copy_store <= 1'b0;
            if (!state_valid[victim_way] || !state_dirty[victim_way]) begin
              push_kind <= PUSH_NONE;
            end else if (state_spec[victim_way]) begin
              push_kind <= drop_speculative_victims ? PUSH_NONE : PUSH_VICTIM;
            end else begin
              push_kind <= PUSH_WRITEBACK;
            end
          end
        end
      end

      // victim-buffer slot
      if (state == RESERVE && !vb_reserve_ready && drop_speculative_victims) begin
        push_kind <= PUSH_NONE;
      end

      // read-out
      if (readout_issue) begin
        issue_count <= issue_count + 1'b1;
      end
      read_sent <= readout_issue;
      read_sent_word <= issue_count[2:0];
      read_captured <= read_sent;
      read_captured_word <= read_sent_word;

      // push
      if (state == PUSH && push_kind != PUSH_NONE && push_beat) begin
        push_count <= push_count + 1'b1;
      end
      if (state == PUSH && push_done) begin
        copy_store <= 1'b0;
      end

      // refill source
      if (state == SOURCE) begin
        from_victim_buffer <= |vb_match;
        fetch_entry <= vb_match_entry;
        fill_count <= '0;
        fill_failed <= 1'b0;
        fill_speculative <= 1'b0;
      end
      staged <= fill_beat;
      if (fill_beat) begin
        staged_word <= fill_count[2:0];
        fill_count <= fill_count + 1'b1;
        if (!from_victim_buffer && mem_fill_error) begin
          fill_failed <= 1'b1;
        end
        if (from_victim_buffer) begin
          fill_speculative <= vb_fill_speculative;
        end
      end
      if (state == FILL_BANK) begin
        fill_count <= '0;
      end
      if (state == WRITE_FILL) begin
        fill_count <= fill_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid) begin
      request <= pick_request;
    end
    if (state == TAG_VIEW) begin
      view <= tag_view;
    end
    if (state == TAG_CHECK && !(|tag_error)) begin
      copy_line <= present ? line : {view[victim_way].tag, set, bank_of(request.addr)};
    end
    if (fill_beat) begin
      staged_data <= from_victim_buffer ? vb_fill_data : mem_fill_data;
      staged_code <= vb_fill_code;
    end
    if (state == READOUT && read_captured) begin
      line_data[read_captured_word] <= readout_data;
      line_code[read_captured_word] <= readout_double ? word_view_code : encode_code;
    end
    if (staged) begin
      line_data[staged_word] <= staged_double ? staged_data : staged_corrected;
      line_code[staged_word] <= staged_double ? staged_code : encode_code;
      line_corrected[staged_word] <= staged_single;
      line_uncorrectable[staged_word] <= staged_double;
    end
  end

endmodule

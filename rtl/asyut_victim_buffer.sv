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
  input  logic drop_speculative_victims,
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
  output logic busy,
  output logic draining
);

  localparam int PIPE_BITS = (PIPELINES > 1) ? $clog2(PIPELINES) : 1;
  localparam int ENTRY_BITS = $clog2(VB_LINES);
  localparam int DRAIN_DEPTH = 2;

  localparam logic [1:0] ACCESS_FETCH = 2'd0;
  localparam logic [1:0] ACCESS_PUSH = 2'd1;
  localparam logic [1:0] ACCESS_DRAIN = 2'd2;

  // Index of the first request after the last winner, in rotating order.
  function automatic logic [PIPE_BITS-1:0] round_robin(input logic [PIPELINES-1:0] request,
                                                       input logic [PIPE_BITS-1:0] last);
    logic [PIPE_BITS-1:0] choice;
    logic [PIPE_BITS-1:0] index;
    choice = last;
    for (int i = PIPELINES; i > 0; i--) begin
      index = last + PIPE_BITS'(i);
      if (request[index]) begin
        choice = index;
      end
    end
    return choice;
  endfunction

  // A rollback under way also discards every victim pushed until it is applied.
  logic rollback_seen;

  assign rollback_seen = rollback_now | drop_speculative_victims;

  // ENTRY CODES
  logic [VB_LINES-1:0][WORDS-1:0][CODE_BITS-1:0] code;

  // RESERVATIONS, ONE PER PIPELINE
  logic [PIPELINES-1:0] reserved;
  logic [PIPELINES-1:0][ENTRY_BITS-1:0] reserved_entry;
  logic [PIPELINES-1:0][2:0] push_word;
  logic [PIPELINES-1:0] reserved_drop;                   // a rollback came first, the victim is discarded
  logic [PIPELINES-1:0] reserved_commit;                 // a commit came first, the victim enters Committed
  logic [PIPE_BITS-1:0] reserve_last;
  logic [PIPE_BITS-1:0] push_last_winner;

  // FETCH
  logic fetch_active;
  logic [PIPE_BITS-1:0] fetch_pipe;
  logic [ENTRY_BITS-1:0] fetch_entry_held;
  logic [2:0] fetch_word;
  logic fetch_speculative;
  logic [PIPE_BITS-1:0] fetch_last_winner;

  // DRAIN
  logic drain_active;
  logic drain_reading;
  logic [ENTRY_BITS-1:0] drain_entry;
  logic [2:0] drain_word;
  logic [ENTRY_BITS-1:0] drain_last_winner;
  logic [DRAIN_DEPTH-1:0][63:0] drain_queue_data;
  logic [DRAIN_DEPTH-1:0] drain_queue_last;
  logic drain_queue_head;
  logic drain_queue_tail;
  logic [1:0] drain_queue_count;

  // MACRO ACCESS
  logic [1:0] access_last;
  logic grant_fetch;
  logic grant_push;
  logic grant_drain;
  logic ram_enable;
  logic [5:0] ram_addr;
  logic [63:0] ram_rdata;
  logic read_fetch_issued;
  logic read_drain_issued;
  logic [PIPE_BITS-1:0] read_pipe;
  logic [ENTRY_BITS-1:0] read_entry;
  logic [2:0] read_word;
  logic read_speculative;
  logic [63:0] capture;
  logic [PIPELINES-1:0] fill_strobe;
  logic fill_last_held;
  logic fill_speculative_held;
  logic [CODE_BITS-1:0] fill_code_held;

  // FREE ENTRIES
  logic [VB_LINES-1:0] entry_reserved;
  logic [VB_LINES-1:0] entry_available;
  logic [ENTRY_BITS-1:0] first_available;

  always_comb begin
    entry_reserved = '0;
    for (int k = 0; k < PIPELINES; k++) begin
      if (reserved[k]) begin
        entry_reserved[reserved_entry[k]] = 1'b1;
      end
    end
  end

  // An entry freed while a fetch reads it may be reserved again at once. The push into it cannot overtake
  // the fetch, because the fetch reads before the first push beat and the arbiter then alternates them.
  always_comb begin
    for (int e = 0; e < VB_LINES; e++) begin
      entry_available[e] = (entry_state[e] == VB_FREE) & ~entry_reserved[e];
    end
  end

  always_comb begin
    first_available = '0;
    for (int e = VB_LINES - 1; e >= 0; e--) begin
      if (entry_available[e]) begin
        first_available = ENTRY_BITS'(e);
      end
    end
  end

  // RESERVATION GRANT
  logic [PIPELINES-1:0] reserve_request;
  logic [PIPE_BITS-1:0] reserve_choice;
  logic reserve_grant;

  assign reserve_request = reserve_valid & ~reserved;
  assign reserve_choice = round_robin(reserve_request, reserve_last);
  assign reserve_grant = (|reserve_request) & (|entry_available);

  always_comb begin
    reserve_ready = '0;
    if (reserve_grant) begin
      reserve_ready[reserve_choice] = 1'b1;
    end
  end

  // FETCH ACCEPTANCE
  logic [PIPELINES-1:0] fetch_request;
  logic [PIPE_BITS-1:0] fetch_choice;
  logic fetch_accept;

  always_comb begin
    for (int k = 0; k < PIPELINES; k++) begin
      fetch_request[k] = fetch_valid[k] & (entry_state[fetch_entry[k]] != VB_FREE);
    end
  end

  assign fetch_choice = round_robin(fetch_request, fetch_last_winner);
  assign fetch_accept = ~fetch_active & (|fetch_request);

  always_comb begin
    fetch_ready = '0;
    if (fetch_accept) begin
      fetch_ready[fetch_choice] = 1'b1;
    end
  end

  // DRAIN START
  logic [VB_LINES-1:0] entry_committed;
  logic [ENTRY_BITS-1:0] drain_choice;
  logic [ENTRY_BITS-1:0] drain_index;
  logic drain_start;

  always_comb begin
    for (int e = 0; e < VB_LINES; e++) begin
      entry_committed[e] = entry_state[e] == VB_COMMITTED;
    end
  end

  always_comb begin
    drain_choice = drain_last_winner;
    for (int i = VB_LINES; i > 0; i--) begin
      drain_index = drain_last_winner + ENTRY_BITS'(i);
      if (entry_committed[drain_index]) begin
        drain_choice = drain_index;
      end
    end
  end

  assign drain_start = ~drain_active & (|entry_committed);

  // MACRO ARBITRATION
  // One access per cycle, rotating among fetch reads, push writes and drain reads.
  logic [PIPELINES-1:0] push_request;
  logic [PIPE_BITS-1:0] push_choice;
  logic want_fetch;
  logic want_push;
  logic want_drain;

  assign push_request = push_valid & reserved;
  assign push_choice = round_robin(push_request, push_last_winner);
  assign want_fetch = fetch_active;
  assign want_push = |push_request;
  assign want_drain = drain_reading & ((drain_queue_count + {1'b0, read_drain_issued}) < 2'(DRAIN_DEPTH));

  always_comb begin
    grant_fetch = 1'b0;
    grant_push = 1'b0;
    grant_drain = 1'b0;
    unique case (access_last)
      ACCESS_FETCH: begin
        if (want_push) begin
          grant_push = 1'b1;
        end else if (want_drain) begin
          grant_drain = 1'b1;
        end else begin
          grant_fetch = want_fetch;
        end
      end
      ACCESS_PUSH: begin
        if (want_drain) begin
          grant_drain = 1'b1;
        end else if (want_fetch) begin
          grant_fetch = 1'b1;
        end else begin
          grant_push = want_push;
        end
      end
      default: begin
        if (want_fetch) begin
          grant_fetch = 1'b1;
        end else if (want_push) begin
          grant_push = 1'b1;
        end else begin
          grant_drain = want_drain;
        end
      end
    endcase
  end

  always_comb begin
    push_ready = '0;
    if (grant_push) begin
      push_ready[push_choice] = 1'b1;
    end
  end

  // A push into an entry freed under fetch never writes a word that the fetch has still to read.
  push_behind_fetch: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(grant_push && fetch_active && reserved_entry[push_choice] == fetch_entry_held && push_word[push_choice] >= fetch_word));

  assign ram_enable = grant_fetch | grant_push | grant_drain;

  always_comb begin
    if (grant_push) begin
      ram_addr = {reserved_entry[push_choice], push_word[push_choice]};
    end else if (grant_fetch) begin
      ram_addr = {fetch_entry_held, fetch_word};
    end else begin
      ram_addr = {drain_entry, drain_word};
    end
  end

  // DATA MACRO
  logic bist_in_range;
  logic bist_memory_enable;

  assign bist_in_range = bist.addr[8:6] == 3'd0;
  assign bist_memory_enable = bist.memory_enable & bist_select & bist_in_range;

  asyut_sram_64x64 u_data_ram (
    .clk(clk),
    .enable(ram_enable),
    .write(grant_push),
    .read(grant_fetch | grant_drain),
    .addr(ram_addr),
    .wdata(push_data[push_choice]),
    .mask({64{1'b1}}),
    .rdata(ram_rdata),
    .bist_enable(bist.enable),
    .bist_memory_enable(bist_memory_enable),
    .bist_write(bist.write),
    .bist_read(bist.read),
    .bist_addr(bist.addr[5:0]),
    .bist_wdata({64{bist.pattern}}),
    .bist_mask({64{1'b1}})
  );

  // ENTRY STATE
  logic push_finish;
  logic [ENTRY_BITS-1:0] push_entry;
  logic push_drop;
  logic push_commit;
  logic fetch_finish;
  logic [VB_LINES-1:0][1:0] state_next;

  assign push_entry = reserved_entry[push_choice];
  assign push_finish = grant_push & push_last[push_choice];
  assign push_drop = reserved_drop[push_choice] | (rollback_seen & ~reserved_commit[push_choice]);
  assign push_commit = reserved_commit[push_choice] | ((commit_now | push_committed) & ~reserved_drop[push_choice]);
  assign fetch_finish = grant_fetch & (fetch_word == 3'd7);

  always_comb begin
    state_next = entry_state;
    for (int e = 0; e < VB_LINES; e++) begin
      if (entry_state[e] == VB_SPECULATIVE) begin
        if (rollback_now) begin
          state_next[e] = VB_FREE;
        end else if (commit_now) begin
          state_next[e] = VB_COMMITTED;
        end
      end
    end
    if (fetch_finish & (state_next[fetch_entry_held] == VB_SPECULATIVE)) begin
      state_next[fetch_entry_held] = VB_FREE;
    end
    if (drain_done) begin
      state_next[drain_entry] = VB_FREE;
    end
    if (push_finish) begin
      if (push_drop) begin
        state_next[push_entry] = VB_FREE;
      end else if (push_commit) begin
        state_next[push_entry] = VB_COMMITTED;
      end else begin
        state_next[push_entry] = VB_SPECULATIVE;
      end
    end
  end

  // The flag is registered from the next state, so that it counts the reservations of this edge.
  logic [PIPELINES-1:0] reserved_next;
  logic [VB_LINES-1:0] reserved_entry_next;
  logic full_next;

  always_comb begin
    reserved_next = reserved;
    if (push_finish) begin
      reserved_next[push_choice] = 1'b0;
    end
    if (reserve_grant) begin
      reserved_next[reserve_choice] = 1'b1;
    end
    reserved_entry_next = '0;
    for (int k = 0; k < PIPELINES; k++) begin
      if (reserved_next[k]) begin
        if (reserve_grant & (PIPE_BITS'(k) == reserve_choice)) begin
          reserved_entry_next[first_available] = 1'b1;
        end else begin
          reserved_entry_next[reserved_entry[k]] = 1'b1;
        end
      end
    end
    full_next = 1'b1;
    for (int e = 0; e < VB_LINES; e++) begin
      if ((state_next[e] == VB_FREE) & ~reserved_entry_next[e]) begin
        full_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_state <= '0;
      full <= 1'b0;
    end else begin
      entry_state <= state_next;
      full <= full_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_line <= '0;
    end else if (push_finish) begin
      entry_line[push_entry] <= push_line[push_choice];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_push) begin
      code[push_entry][push_word[push_choice]] <= push_code[push_choice];
    end
  end

  // RESERVATION AND PUSH REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      reserved_entry <= '0;
      reserved_drop <= '0;
      reserved_commit <= '0;
      push_word <= '0;
      reserve_last <= '0;
      push_last_winner <= '0;
    end else begin
      reserved <= reserved_next;
      for (int k = 0; k < PIPELINES; k++) begin
        if (reserved[k]) begin
          if (rollback_seen & ~reserved_commit[k]) begin
            reserved_drop[k] <= 1'b1;
          end
          if (commit_now & ~reserved_drop[k]) begin
            reserved_commit[k] <= 1'b1;
          end
        end
      end
      if (reserve_grant) begin
        reserve_last <= reserve_choice;
        reserved_entry[reserve_choice] <= first_available;
        reserved_drop[reserve_choice] <= rollback_seen;
        reserved_commit[reserve_choice] <= commit_now;
        push_word[reserve_choice] <= '0;
      end
      if (grant_push) begin
        push_last_winner <= push_choice;
        push_word[push_choice] <= push_word[push_choice] + 3'd1;
      end
    end
  end

  // FETCH REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_pipe <= '0;
      fetch_entry_held <= '0;
      fetch_word <= '0;
      fetch_speculative <= 1'b0;
      fetch_last_winner <= '0;
    end else begin
      if (fetch_accept) begin
        fetch_active <= 1'b1;
      end else if (fetch_finish) begin
        fetch_active <= 1'b0;
      end
      if (fetch_accept) begin
        fetch_pipe <= fetch_choice;
        fetch_entry_held <= fetch_entry[fetch_choice];
        fetch_word <= '0;
        fetch_speculative <= entry_state[fetch_entry[fetch_choice]] == VB_SPECULATIVE;
        fetch_last_winner <= fetch_choice;
      end else if (grant_fetch) begin
        fetch_word <= fetch_word + 3'd1;
      end
    end
  end

  // DRAIN REGISTERS
  logic drain_pop;

  assign drain_pop = drain_valid & drain_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_reading <= 1'b0;
      drain_entry <= '0;
      drain_word <= '0;
      drain_last_winner <= '0;
      drain_line <= '0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
        drain_reading <= 1'b1;
        drain_entry <= drain_choice;
        drain_word <= '0;
        drain_last_winner <= drain_choice;
        drain_line <= entry_line[drain_choice];
      end else begin
        if (grant_drain) begin
          drain_word <= drain_word + 3'd1;
          if (drain_word == 3'd7) begin
            drain_reading <= 1'b0;
          end
        end
        if (drain_done) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_queue_head <= 1'b0;
      drain_queue_tail <= 1'b0;
      drain_queue_count <= '0;
    end else begin
      if (read_drain_issued) begin
        drain_queue_tail <= ~drain_queue_tail;
      end
      if (drain_pop) begin
        drain_queue_head <= ~drain_queue_head;
      end
      drain_queue_count <= drain_queue_count + {1'b0, read_drain_issued} - {1'b0, drain_pop};
    end
  end

  // The drain queue is loaded straight from the macro outputs.
  always_ff @(posedge clk) begin
    if (read_drain_issued) begin
      drain_queue_data[drain_queue_tail] <= ram_rdata;
      drain_queue_last[drain_queue_tail] <= read_word == 3'd7;
    end
  end

  assign drain_valid = drain_queue_count != 2'd0;
  assign drain_data = drain_queue_data[drain_queue_head];
  assign drain_last = drain_queue_last[drain_queue_head];

  // READ STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_last <= ACCESS_DRAIN;
      read_fetch_issued <= 1'b0;
      read_drain_issued <= 1'b0;
      read_pipe <= '0;
      read_entry <= '0;
      read_word <= '0;
      read_speculative <= 1'b0;
    end else begin
      if (grant_fetch) begin
        access_last <= ACCESS_FETCH;
      end else if (grant_push) begin
        access_last <= ACCESS_PUSH;
      end else if (grant_drain) begin
        access_last <= ACCESS_DRAIN;
      end
      read_fetch_issued <= grant_fetch;
      read_drain_issued <= grant_drain;
      if (grant_fetch) begin
        read_pipe <= fetch_pipe;
        read_entry <= fetch_entry_held;
        read_word <= fetch_word;
        read_speculative <= fetch_speculative;
      end else if (grant_drain) begin
        read_entry <= drain_entry;
        read_word <= drain_word;
      end
    end
  end

  // CAPTURE AND FILL
  logic bist_read_issued;
  logic bist_check_issued;
  logic bist_expect_issued;
  logic bist_check_captured;
  logic bist_expect_captured;

  always_ff @(posedge clk) begin
    if (read_fetch_issued | bist_read_issued) begin
      capture <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fetch_issued) begin
      fill_last_held <= read_word == 3'd7;
      fill_speculative_held <= read_speculative;
      fill_code_held <= code[read_entry][read_word];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_strobe <= '0;
    end else begin
      for (int k = 0; k < PIPELINES; k++) begin
        fill_strobe[k] <= read_fetch_issued & (read_pipe == PIPE_BITS'(k));
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PIPELINES; k++) begin
      fill_valid[k] = fill_strobe[k];
      fill_data[k] = capture;
      fill_code[k] = fill_code_held;
      fill_last[k] = fill_last_held;
      fill_speculative[k] = fill_speculative_held;
    end
  end

  // BIST COMPARE
  // The expected pattern follows the read command through the macro and its capture flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_issued <= 1'b0;
      bist_check_issued <= 1'b0;
      bist_expect_issued <= 1'b0;
      bist_check_captured <= 1'b0;
      bist_expect_captured <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_read_issued <= bist.enable & bist_memory_enable & bist.read;
      bist_check_issued <= bist.compare & bist_select & bist_in_range;
      bist_expect_issued <= bist.expect_pattern;
      bist_check_captured <= bist_check_issued;
      bist_expect_captured <= bist_expect_issued;
      if (!bist_select) begin
        bist_fail <= 1'b0;
      end else if (bist_check_captured & (capture != {64{bist_expect_captured}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

  // ACTIVITY
  logic entries_held;

  always_comb begin
    entries_held = 1'b0;
    for (int e = 0; e < VB_LINES; e++) begin
      if (entry_state[e] != VB_FREE) begin
        entries_held = 1'b1;
      end
    end
  end

  // A drain keeps its entry until the write response, and the fill strobes settle one edge after the last read.
  assign busy = entries_held | (|reserved) | fetch_active | read_fetch_issued | bist.enable | bist_select;

  // The memory interface takes part only while a Committed entry waits or drains.
  assign draining = (|entry_committed) | drain_active;

endmodule

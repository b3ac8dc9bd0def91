// Memory interface: AXI4 master with line fills, the writeback buffer and victim drains.
module asyut_mem_if import asyut_pkg::*; #(
  parameter int PIPELINES = 4
) (
  input  logic clk,
  input  logic rst_n,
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
  input  logic [PIPELINES-1:0] read_valid,
  input  logic [PIPELINES-1:0][LINE_BITS-1:0] read_line,
  output logic [PIPELINES-1:0] read_ready,
  output logic [PIPELINES-1:0] fill_valid,
  output logic [PIPELINES-1:0][63:0] fill_data,
  output logic [PIPELINES-1:0] fill_last,
  output logic [PIPELINES-1:0] fill_error,
  input  logic [PIPELINES-1:0] wb_push_valid,
  input  logic [PIPELINES-1:0][LINE_BITS-1:0] wb_push_line,
  input  logic [PIPELINES-1:0][63:0] wb_push_data,
  input  logic [PIPELINES-1:0] wb_push_last,
  output logic [PIPELINES-1:0] wb_push_ready,
  output logic [WB_LINES-1:0] wb_entry_valid,
  output logic [WB_LINES-1:0][LINE_BITS-1:0] wb_entry_line,
  input  logic drain_valid,
  input  logic [LINE_BITS-1:0] drain_line,
  input  logic [63:0] drain_data,
  input  logic drain_last,
  output logic drain_ready,
  output logic drain_done,
  output logic drain_error,
  output logic write_error,
  output logic writeback_event,
  output logic busy
);

  localparam int PIPE_BITS = (PIPELINES > 1) ? $clog2(PIPELINES) : 1;
  localparam int WB_BITS = (WB_LINES > 1) ? $clog2(WB_LINES) : 1;
  localparam int SOURCES = WB_LINES + 1;                 // writeback entries, then the victim drain
  localparam int SOURCE_BITS = $clog2(SOURCES);
  localparam logic [SOURCE_BITS-1:0] SOURCE_DRAIN = SOURCE_BITS'(WB_LINES);

  localparam logic [1:0] BURST_INCR = 2'b01;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  localparam logic [1:0] WRITE_IDLE = 2'd0;
  localparam logic [1:0] WRITE_ADDRESS = 2'd1;
  localparam logic [1:0] WRITE_DATA = 2'd2;
  localparam logic [1:0] WRITE_RESPONSE = 2'd3;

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

  // FIXED BURST FIELDS
  assign m_axi_awid = 2'd0;
  assign m_axi_awlen = 8'd7;
  assign m_axi_awsize = 3'd3;
  assign m_axi_awburst = BURST_INCR;
  assign m_axi_wstrb = 8'hff;
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'd3;
  assign m_axi_arburst = BURST_INCR;

  // WRITEBACK BUFFER
  logic [WB_LINES-1:0][WORDS-1:0][63:0] wb_data;
  logic [WB_LINES-1:0] wb_complete;                      // all eight words are in
  logic push_active;
  logic [PIPE_BITS-1:0] push_owner;
  logic [WB_BITS-1:0] push_entry;
  logic [2:0] push_word;
  logic [PIPE_BITS-1:0] push_last_winner;
  logic [WB_LINES-1:0] wb_free;
  logic [WB_BITS-1:0] first_free;
  logic [PIPE_BITS-1:0] push_choice;
  logic push_start;
  logic [PIPE_BITS-1:0] push_pipe;
  logic [WB_BITS-1:0] push_target;
  logic push_accept;
  logic push_finish;

  // A refill from an entry reads one word a cycle from its first edge on, so a push into the entry after its
  // write response never overtakes the refill, and the entry is free again at that response.
  always_comb begin
    wb_free = ~wb_entry_valid;
    first_free = '0;
    for (int e = WB_LINES - 1; e >= 0; e--) begin
      if (wb_free[e]) begin
        first_free = WB_BITS'(e);
      end
    end
  end

  assign push_choice = round_robin(wb_push_valid, push_last_winner);
  assign push_start = ~push_active & (|wb_push_valid) & (|wb_free);
  assign push_pipe = push_active ? push_owner : push_choice;
  assign push_target = push_active ? push_entry : first_free;
  assign push_accept = push_start | (push_active & wb_push_valid[push_owner]);
  assign push_finish = push_accept & wb_push_last[push_pipe];

  always_comb begin
    wb_push_ready = '0;
    if (push_accept) begin
      wb_push_ready[push_pipe] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_active <= 1'b0;
      push_owner <= '0;
      push_entry <= '0;
      push_word <= '0;
      push_last_winner <= '0;
    end else begin
      if (push_start) begin
        push_active <= 1'b1;
        push_owner <= push_choice;
        push_entry <= first_free;
        push_last_winner <= push_choice;
      end
      if (push_finish) begin
        push_active <= 1'b0;
        push_word <= '0;
      end else if (push_accept) begin
        push_word <= push_word + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_accept) begin
      wb_data[push_target][push_word] <= wb_push_data[push_pipe];
    end
  end

  // WRITE ORDER
  // Sources queue for the write channel in the order in which they became ready, oldest first.
  logic [SOURCES-1:0] write_pending;
  logic [SOURCES-1:0] write_arrive;
  logic [SOURCES-1:0][SOURCES-1:0] older;                // older[j][i]: source j waits longer than source i
  logic [SOURCES-1:0] write_oldest;
  logic [SOURCE_BITS-1:0] oldest_source;
  logic [1:0] write_state;
  logic [SOURCE_BITS-1:0] write_source;
  logic [LINE_BITS-1:0] write_line;
  logic write_from_drain;
  logic write_begin;

  assign write_from_drain = write_source == SOURCE_DRAIN;

  always_comb begin
    write_arrive = '0;
    for (int e = 0; e < WB_LINES; e++) begin
      write_arrive[e] = push_finish & (push_target == WB_BITS'(e));
    end
    write_arrive[SOURCE_DRAIN] = drain_valid & ~write_pending[SOURCE_DRAIN]
                                 & ~((write_state != WRITE_IDLE) & write_from_drain);
  end

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      write_oldest[i] = write_pending[i];
      for (int j = 0; j < SOURCES; j++) begin
        if ((j != i) & write_pending[j] & older[j][i]) begin
          write_oldest[i] = 1'b0;
        end
      end
    end
    oldest_source = '0;
    for (int i = SOURCES - 1; i >= 0; i--) begin
      if (write_oldest[i]) begin
        oldest_source = SOURCE_BITS'(i);
      end
    end
  end

  assign write_begin = (write_state == WRITE_IDLE) & (|write_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= '0;
      older <= '0;
    end else begin
      for (int i = 0; i < SOURCES; i++) begin
        for (int j = 0; j < SOURCES; j++) begin
          if (j != i) begin
            if (write_arrive[i] & write_arrive[j]) begin
              older[j][i] <= j < i;
            end else if (write_arrive[i]) begin
              older[j][i] <= write_pending[j];
            end else if (write_arrive[j]) begin
              older[j][i] <= 1'b0;
            end
          end
        end
      end
      if (write_begin) begin
        write_pending[oldest_source] <= 1'b0;
      end
      for (int i = 0; i < SOURCES; i++) begin
        if (write_arrive[i]) begin
          write_pending[i] <= 1'b1;
        end
      end
    end
  end

  // WRITE BURST
  logic [2:0] write_word;
  logic write_loaded;                                    // all eight beats are in the W register or sent
  logic w_load;
  logic w_source_ready;
  logic [63:0] w_next_data;
  logic w_next_last;
  logic write_end;

  assign w_source_ready = write_from_drain ? drain_valid : 1'b1;
  assign w_load = (write_state == WRITE_DATA) & ~write_loaded & w_source_ready & (~m_axi_wvalid | m_axi_wready);
  assign w_next_data = write_from_drain ? drain_data : wb_data[WB_BITS'(write_source)][write_word];
  assign w_next_last = write_from_drain ? drain_last : (write_word == 3'd7);
  assign drain_ready = w_load & write_from_drain;
  assign write_end = (write_state == WRITE_RESPONSE) & m_axi_bvalid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
      write_source <= '0;
      write_line <= '0;
      write_word <= '0;
      write_loaded <= 1'b0;
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
      m_axi_wlast <= 1'b0;
      m_axi_bready <= 1'b0;
    end else begin
      unique case (write_state)
        WRITE_IDLE: begin
          if (write_begin) begin
            write_state <= WRITE_ADDRESS;
            write_source <= oldest_source;
            write_line <= (oldest_source == SOURCE_DRAIN) ? drain_line : wb_entry_line[WB_BITS'(oldest_source)];
            write_word <= '0;
            write_loaded <= 1'b0;
            m_axi_awvalid <= 1'b1;
          end
        end
        WRITE_ADDRESS: begin
          if (m_axi_awready) begin
            m_axi_awvalid <= 1'b0;
            write_state <= WRITE_DATA;
          end
        end
        WRITE_DATA: begin
          if (w_load) begin
            m_axi_wvalid <= 1'b1;
            m_axi_wlast <= w_next_last;
            write_word <= write_word + 3'd1;
            write_loaded <= w_next_last;
          end else if (m_axi_wready) begin
            m_axi_wvalid <= 1'b0;
          end
          if (m_axi_wvalid & m_axi_wready & m_axi_wlast) begin
            m_axi_wvalid <= 1'b0;
            m_axi_bready <= 1'b1;
            write_state <= WRITE_RESPONSE;
          end
        end
        default: begin
          if (m_axi_bvalid) begin
            m_axi_bready <= 1'b0;
            write_state <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_wdata <= '0;
    end else if (w_load) begin
      m_axi_wdata <= w_next_data;
    end
  end

  assign m_axi_awaddr = {write_line, 6'd0};

  // WRITE COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_done <= 1'b0;
      drain_error <= 1'b0;
      write_error <= 1'b0;
      writeback_event <= 1'b0;
    end else begin
      drain_done <= write_end & write_from_drain;
      drain_error <= write_end & write_from_drain & (m_axi_bresp != RESPONSE_OKAY);
      write_error <= write_end & (m_axi_bresp != RESPONSE_OKAY);
      writeback_event <= write_end;
    end
  end

  // WRITEBACK ENTRY VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_entry_valid <= '0;
      wb_entry_line <= '0;
      wb_complete <= '0;
    end else begin
      for (int e = 0; e < WB_LINES; e++) begin
        if (write_end & (write_source == SOURCE_BITS'(e))) begin
          wb_entry_valid[e] <= 1'b0;
          wb_complete[e] <= 1'b0;
        end
      end
      if (push_start) begin
        wb_entry_valid[first_free] <= 1'b1;
        wb_entry_line[first_free] <= wb_push_line[push_choice];
      end
      if (push_finish) begin
        wb_complete[push_target] <= 1'b1;
      end
    end
  end

  // READ ACCEPTANCE
  // A line held complete in the writeback buffer is served from it. A line still being pushed, or one
  // whose write burst is under way, waits, because AXI keeps no order between the read and write channels.
  logic [PIPELINES-1:0] read_pending;
  logic [PIPELINES-1:0] buffer_hit;
  logic [PIPELINES-1:0] read_hold;
  logic [PIPELINES-1:0] read_request;
  logic [PIPE_BITS-1:0] read_choice;
  logic [PIPE_BITS-1:0] read_last_winner;
  logic read_accept;
  logic [PIPELINES-1:0][WB_BITS-1:0] buffer_hit_entry;
  logic buffer_fill_active;
  logic [PIPE_BITS-1:0] buffer_fill_target;
  logic [WB_BITS-1:0] buffer_fill_entry;
  logic [2:0] buffer_fill_word;

  always_comb begin
    for (int k = 0; k < PIPELINES; k++) begin
      buffer_hit[k] = 1'b0;
      buffer_hit_entry[k] = '0;
      read_hold[k] = ((write_state != WRITE_IDLE) & (write_line == read_line[k]))
                     | (drain_valid & (drain_line == read_line[k]));
      for (int e = 0; e < WB_LINES; e++) begin
        if (wb_entry_valid[e] & (wb_entry_line[e] == read_line[k])) begin
          if (wb_complete[e]) begin
            buffer_hit[k] = 1'b1;
            buffer_hit_entry[k] = WB_BITS'(e);
          end else begin
            read_hold[k] = 1'b1;
          end
        end
      end
      read_request[k] = read_valid[k] & ~read_pending[k]
                        & ~(buffer_fill_active & (buffer_fill_target == PIPE_BITS'(k)))
                        & (buffer_hit[k] ? ~buffer_fill_active : (~read_hold[k] & ~m_axi_arvalid));
    end
  end

  assign read_choice = round_robin(read_request, read_last_winner);
  assign read_accept = |read_request;

  always_comb begin
    read_ready = '0;
    if (read_accept) begin
      read_ready[read_choice] = 1'b1;
    end
  end

  // READ ADDRESS
  logic [LINE_BITS-1:0] read_address_line;
  logic r_beat;
  logic [PIPE_BITS-1:0] r_beat_target;

  assign r_beat = m_axi_rvalid & m_axi_rready;
  assign r_beat_target = PIPE_BITS'(m_axi_rid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      read_address_line <= '0;
      read_pending <= '0;
      read_last_winner <= '0;
    end else begin
      if (m_axi_arready) begin
        m_axi_arvalid <= 1'b0;
      end
      if (r_beat & m_axi_rlast) begin
        read_pending[r_beat_target] <= 1'b0;
      end
      if (read_accept) begin
        read_last_winner <= read_choice;
        if (!buffer_hit[read_choice]) begin
          m_axi_arvalid <= 1'b1;
          read_address_line <= read_line[read_choice];
          read_pending[read_choice] <= 1'b1;
        end
      end
    end
  end

  assign m_axi_araddr = {read_address_line, 6'd0};
  assign m_axi_arid = read_address_line[1:0];

  // READ DATA
  // Every fill is taken at once, since each pipeline has a single read out and takes every beat.
  logic r_valid;
  logic [PIPE_BITS-1:0] r_target;
  logic [63:0] r_data;
  logic r_last;
  logic r_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      r_valid <= 1'b0;
      r_target <= '0;
      r_last <= 1'b0;
      r_error <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid <= r_beat;
      if (r_beat) begin
        r_target <= r_beat_target;
        r_last <= m_axi_rlast;
        r_error <= m_axi_rresp != RESPONSE_OKAY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_beat) begin
      r_data <= m_axi_rdata;
    end
  end

  // REFILL FROM THE WRITEBACK BUFFER
  logic buffer_beat_valid;
  logic [PIPE_BITS-1:0] buffer_beat_target;
  logic [63:0] buffer_beat_data;
  logic buffer_beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_fill_active <= 1'b0;
      buffer_fill_target <= '0;
      buffer_fill_entry <= '0;
      buffer_fill_word <= '0;
      buffer_beat_valid <= 1'b0;
      buffer_beat_target <= '0;
      buffer_beat_last <= 1'b0;
    end else begin
      buffer_beat_valid <= buffer_fill_active;
      if (buffer_fill_active) begin
        buffer_beat_target <= buffer_fill_target;
        buffer_beat_last <= buffer_fill_word == 3'd7;
        buffer_fill_word <= buffer_fill_word + 3'd1;
        if (buffer_fill_word == 3'd7) begin
          buffer_fill_active <= 1'b0;
        end
      end else if (read_accept & buffer_hit[read_choice]) begin
        buffer_fill_active <= 1'b1;
        buffer_fill_target <= read_choice;
        buffer_fill_entry <= buffer_hit_entry[read_choice];
        buffer_fill_word <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_fill_active) begin
      buffer_beat_data <= wb_data[buffer_fill_entry][buffer_fill_word];
    end
  end

  // FILL OUTPUTS
  always_comb begin
    for (int k = 0; k < PIPELINES; k++) begin
      if (buffer_beat_valid & (buffer_beat_target == PIPE_BITS'(k))) begin
        fill_valid[k] = 1'b1;
        fill_data[k] = buffer_beat_data;
        fill_last[k] = buffer_beat_last;
        fill_error[k] = 1'b0;
      end else begin
        fill_valid[k] = r_valid & (r_target == PIPE_BITS'(k));
        fill_data[k] = r_data;
        fill_last[k] = r_last;
        fill_error[k] = r_error;
      end
    end
  end

  // ACTIVITY
  // Registers that settle one edge after these terms fall need no term of their own.
  assign busy = (|wb_entry_valid) | (write_state != WRITE_IDLE) | (|read_pending) | buffer_fill_active
                | (|read_valid) | (|wb_push_valid) | drain_valid;

endmodule

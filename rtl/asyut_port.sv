// Core port with its request queue, in-order response buffer and output register.
module asyut_port import asyut_pkg::*; #(
  parameter int PIPELINES = 4,
  parameter int INDEX = 0
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [31:0] req_addr,
  input  logic [63:0] req_wdata,
  input  logic [7:0] req_be,
  output logic rsp_valid,
  output logic [63:0] rsp_rdata,
  output logic [1:0] rsp_status,
  input  logic open,
  output logic head_valid,
  output request_t head,
  input  logic head_taken,
  input  logic [PIPELINES-1:0] rsp_in_valid,
  input  response_t [PIPELINES-1:0] rsp_in,
  output logic busy,
  output logic idle,
  output logic [3:0] queue_banks
);

  localparam int SLOTS = 2 ** SEQ_BITS;

  // REQUEST QUEUE, ENTRY 0 IS THE HEAD
  logic [1:0] entry_valid;
  logic [1:0][SEQ_BITS-1:0] entry_seq;
  logic [1:0] entry_write;
  logic [1:0][31:3] entry_addr;
  logic [1:0][63:0] entry_wdata;
  logic [1:0][7:0] entry_be;
  logic [1:0] entry_valid_next;
  logic ready_q;
  logic [SEQ_BITS-1:0] next_seq;
  logic [SEQ_BITS:0] outstanding;           // accepted and not yet in the output register
  logic [SEQ_BITS:0] outstanding_next;
  logic [SEQ_BITS:0] outstanding_bound;
  logic accept;
  logic take;
  logic shift;
  logic load_first;
  logic load_second;
  logic deliver;

  assign req_ready = ready_q & open;
  assign accept = req_valid & req_ready;
  assign take = head_taken & entry_valid[0];
  assign shift = take & entry_valid[1];
  assign load_first = accept & (~entry_valid[0] | (take & ~entry_valid[1]));
  assign load_second = accept & entry_valid[0] & (take ? entry_valid[1] : ~entry_valid[1]);

  always_comb begin
    entry_valid_next[0] = (entry_valid[0] & ~take) | entry_valid[1] | accept;
    if (take) begin
      entry_valid_next[1] = accept & entry_valid[1];
    end else begin
      entry_valid_next[1] = entry_valid[1] | (accept & entry_valid[0]);
    end
    outstanding_next = outstanding + (SEQ_BITS + 1)'(accept) - (SEQ_BITS + 1)'(deliver);
    outstanding_bound = outstanding + (SEQ_BITS + 1)'(accept);
  end

  // LEAF CLOCK GATES
  // Each register group of the queue has a gate of its own, opened only by the event that loads it.
  // The test enables are tied here, and the flow connects them to scan_en. The count gate also
  // opens in reset, because a two-state simulation may give the reset no falling edge.
  logic count_clk;
  logic first_clk;
  logic first_data_clk;
  logic second_clk;
  logic second_data_clk;

  asyut_clock_gate u_count_gate (
    .clk(clk),
    .enable(accept | take | deliver | ~rst_n),
    .test_enable(1'b0),
    .gated_clk(count_clk)
  );

  asyut_clock_gate u_first_gate (
    .clk(clk),
    .enable(shift | load_first),
    .test_enable(1'b0),
    .gated_clk(first_clk)
  );

  asyut_clock_gate u_first_data_gate (
    .clk(clk),
    .enable(shift | (load_first & req_write)),
    .test_enable(1'b0),
    .gated_clk(first_data_clk)
  );

  asyut_clock_gate u_second_gate (
    .clk(clk),
    .enable(load_second),
    .test_enable(1'b0),
    .gated_clk(second_clk)
  );

  asyut_clock_gate u_second_data_gate (
    .clk(clk),
    .enable(load_second & req_write),
    .test_enable(1'b0),
    .gated_clk(second_data_clk)
  );

  // QUEUE CONTROL
  // The outstanding bound for ready ignores a response delivered in the same cycle, which keeps the
  // response return path out of the ready register's input. A stream of hits has at most six
  // requests outstanding, so it never meets the bound. Ready can change in the cycle after a
  // delivery with no event of its own, so it stays on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ~entry_valid_next[1] & (outstanding_bound < (SEQ_BITS + 1)'(SLOTS));
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      next_seq <= '0;
      outstanding <= '0;
    end else begin
      entry_valid <= entry_valid_next;
      if (accept) begin
        next_seq <= next_seq + 1'b1;
      end
      outstanding <= outstanding_next;
    end
  end

  // QUEUE ENTRIES
  // Write data is loaded only for stores, so that a stream of loads leaves those flops still.
  always_ff @(posedge first_clk) begin
    if (shift) begin
      entry_seq[0] <= entry_seq[1];
      entry_write[0] <= entry_write[1];
      entry_addr[0] <= entry_addr[1];
    end else begin
      entry_seq[0] <= next_seq;
      entry_write[0] <= req_write;
      entry_addr[0] <= req_addr[31:3];
    end
  end

  always_ff @(posedge first_data_clk) begin
    if (shift) begin
      entry_wdata[0] <= entry_wdata[1];
      entry_be[0] <= entry_be[1];
    end else begin
      entry_wdata[0] <= req_wdata;
      entry_be[0] <= req_be;
    end
  end

  always_ff @(posedge second_clk) begin
    entry_seq[1] <= next_seq;
    entry_write[1] <= req_write;
    entry_addr[1] <= req_addr[31:3];
  end

  always_ff @(posedge second_data_clk) begin
    entry_wdata[1] <= req_wdata;
    entry_be[1] <= req_be;
  end

  assign head_valid = entry_valid[0];

  always_comb begin
    head.port = 2'(INDEX);
    head.seq = entry_seq[0];
    head.write = entry_write[0];
    head.addr = entry_addr[0];
    head.wdata = entry_wdata[0];
    head.be = entry_be[0];
  end

  // STATUS FOR THE CLOCK GATES AND THE CHECKPOINT DRAIN
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_banks[b] = (entry_valid[0] & (bank_of(entry_addr[0]) == 2'(b)))
                     | (entry_valid[1] & (bank_of(entry_addr[1]) == 2'(b)));
    end
  end

  assign busy = (outstanding != '0) | rsp_valid;
  assign idle = (outstanding == '0);

  // RESPONSE BUFFER AND BYPASS OF THE OLDEST
  logic [SEQ_BITS-1:0] oldest;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][63:0] slot_rdata;
  logic [SLOTS-1:0][1:0] slot_status;
  logic [PIPELINES-1:0] arriving_oldest;
  logic bypass;
  logic from_buffer;
  logic [63:0] bypass_rdata;
  logic [1:0] bypass_status;
  logic [SLOTS-1:0][PIPELINES-1:0] slot_write;
  logic [SLOTS-1:0][63:0] slot_write_rdata;
  logic [SLOTS-1:0][1:0] slot_write_status;

  always_comb begin
    bypass_rdata = '0;
    bypass_status = '0;
    for (int k = 0; k < PIPELINES; k++) begin
      arriving_oldest[k] = rsp_in_valid[k] & (rsp_in[k].seq == oldest);
      if (arriving_oldest[k]) begin
        bypass_rdata = bypass_rdata | rsp_in[k].rdata;
        bypass_status = bypass_status | rsp_in[k].status;
      end
    end
    bypass = |arriving_oldest;
    from_buffer = slot_valid[oldest];
    deliver = bypass | from_buffer;
  end

  // Up to PIPELINES responses arrive in one cycle, each in a different slot.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_write_rdata[s] = '0;
      slot_write_status[s] = '0;
      for (int k = 0; k < PIPELINES; k++) begin
        slot_write[s][k] = rsp_in_valid[k] & (rsp_in[k].seq == SEQ_BITS'(s)) & (oldest != SEQ_BITS'(s));
        if (slot_write[s][k]) begin
          slot_write_rdata[s] = slot_write_rdata[s] | rsp_in[k].rdata;
          slot_write_status[s] = slot_write_status[s] | rsp_in[k].status;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest <= '0;
      slot_valid <= '0;
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= deliver;
      if (deliver) begin
        oldest <= oldest + 1'b1;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (|slot_write[s]) begin
          slot_valid[s] <= 1'b1;
        end else if (from_buffer && oldest == SEQ_BITS'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (|slot_write[s]) begin
        slot_rdata[s] <= slot_write_rdata[s];
        slot_status[s] <= slot_write_status[s];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_rdata <= '0;
      rsp_status <= STATUS_OK;
    end else if (bypass) begin
      rsp_rdata <= bypass_rdata;
      rsp_status <= bypass_status;
    end else if (from_buffer) begin
      rsp_rdata <= slot_rdata[oldest];
      rsp_status <= slot_status[oldest];
    end
  end

endmodule

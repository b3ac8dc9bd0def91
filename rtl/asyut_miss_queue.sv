// Miss queue of one bank pipeline, with a share of entries for each port and age order between them.
module asyut_miss_queue import asyut_pkg::*; #(
  parameter int SLOTS = 1,
  localparam int ENTRIES = PORTS * MISS_SHARE,
  localparam int ENTRY_BITS = $clog2(ENTRIES),
  localparam int COUNT_BITS = $clog2(MISS_SHARE + 1)
) (
  input  logic clk,
  input  logic rst_n,

  // LINE COMPARE, AT M OR FOR THE ENGINE
  input  logic [LINE_BITS-1:0] compare_line,
  output logic line_match,

  // ENQUEUE AT M
  input  logic enqueue_valid,
  input  request_t enqueue_request,
  output logic [PORTS-1:0][COUNT_BITS-1:0] free_count,

  // ENGINE SELECTION
  input  logic retry_parked,
  input  logic follow,                       // pick only entries of the compared line
  output logic pick_valid,
  output logic [ENTRY_BITS-1:0] pick_entry,
  output request_t pick_request,
  input  logic take_valid,
  input  logic [ENTRY_BITS-1:0] take_entry,
  input  logic dequeue_valid,
  input  logic [ENTRY_BITS-1:0] dequeue_entry,
  input  logic park_valid,
  input  logic [ENTRY_BITS-1:0] park_entry,

  output logic [PORTS-1:0] parked_ports,
  output logic [SLOTS-1:0] slot_busy
);

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] parked;
  request_t [ENTRIES-1:0] request;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;    // older[e][f]: entry e arrived before entry f
  logic [ENTRIES-1:0][ENTRIES-1:0] blocked;  // blocked[e][f]: entry f holds the line of e and is older

  // LINE COMPARE
  logic [ENTRIES-1:0] match;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      match[e] = valid[e] && line_of(request[e].addr) == compare_line;
    end
  end

  assign line_match = |match;

  // SHARES
  logic [ENTRIES-1:0] cleared;
  logic [ENTRY_BITS-1:0] enqueue_entry;
  logic enqueue_room;

  assign cleared = dequeue_valid ? ENTRIES'(1) << dequeue_entry : '0;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      free_count[p] = COUNT_BITS'(MISS_SHARE);
      for (int s = 0; s < MISS_SHARE; s++) begin
        if (valid[p * MISS_SHARE + s]) begin
          free_count[p] = free_count[p] - 1'b1;
        end
      end
    end
  end

  always_comb begin
    enqueue_entry = '0;
    enqueue_room = 1'b0;
    for (int s = MISS_SHARE - 1; s >= 0; s--) begin
      if (!valid[int'(enqueue_request.port) * MISS_SHARE + s]) begin
        enqueue_entry = ENTRY_BITS'(int'(enqueue_request.port) * MISS_SHARE + s);
        enqueue_room = 1'b1;
      end
    end
  end

  // A request at M joins only while its port's share has room, which the issue control ensures.
  join_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !enqueue_valid || enqueue_room);

  // ENTRIES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      parked <= '0;
      older <= '0;
      blocked <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (cleared[e]) begin
          valid[e] <= 1'b0;
          parked[e] <= 1'b0;
        end else if (park_valid && park_entry == ENTRY_BITS'(e)) begin
          parked[e] <= 1'b1;
        end else if (take_valid && take_entry == ENTRY_BITS'(e)) begin
          parked[e] <= 1'b0;
        end
        for (int f = 0; f < ENTRIES; f++) begin
          if (cleared[f]) begin
            blocked[e][f] <= 1'b0;
          end
        end
      end
      if (enqueue_valid && enqueue_room) begin
        valid[enqueue_entry] <= 1'b1;
        parked[enqueue_entry] <= 1'b0;
        blocked[enqueue_entry] <= match & ~cleared;
        for (int f = 0; f < ENTRIES; f++) begin
          older[f][enqueue_entry] <= valid[f] && !cleared[f];
          older[enqueue_entry][f] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enqueue_valid && enqueue_room) begin
      request[enqueue_entry] <= enqueue_request;
    end
  end

  // OLDEST ENTRY THAT CAN GO
  // An entry waits while an older entry of its line is queued, and a parked entry waits for a victim-buffer slot.
  logic [ENTRIES-1:0] ready;
  logic [ENTRIES-1:0] oldest;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ready[e] = valid[e] && !(|blocked[e]) && (!parked[e] || retry_parked) && (!follow || match[e]);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = ready[e];
      for (int f = 0; f < ENTRIES; f++) begin
        if (ready[f] && older[f][e]) begin
          oldest[e] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    pick_valid = 1'b0;
    pick_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (oldest[e]) begin
        pick_valid = 1'b1;
        pick_entry = ENTRY_BITS'(e);
      end
    end
  end

  assign pick_request = request[pick_entry];

  // STATUS
  always_comb begin
    parked_ports = '0;
    slot_busy = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (valid[e] && parked[e]) begin
        parked_ports[e / MISS_SHARE] = 1'b1;
      end
      if (valid[e]) begin
        slot_busy[int'(bank_of(request[e].addr)) / (BANKS / SLOTS)] = 1'b1;
      end
    end
  end

endmodule

// AXI4 memory slave of the testbench, with backpressure, delays, error responses and protocol checks.
`timescale 1ns/1ps

module asyut_axi_memory
  import asyut_tb_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [1:0] awid,
  input  logic [31:0] awaddr,
  input  logic [7:0] awlen,
  input  logic [2:0] awsize,
  input  logic [1:0] awburst,
  input  logic awvalid,
  output logic awready,
  input  logic [63:0] wdata,
  input  logic [7:0] wstrb,
  input  logic wlast,
  input  logic wvalid,
  output logic wready,
  output logic [1:0] bid,
  output logic [1:0] bresp,
  output logic bvalid,
  input  logic bready,
  input  logic [1:0] arid,
  input  logic [31:0] araddr,
  input  logic [7:0] arlen,
  input  logic [2:0] arsize,
  input  logic [1:0] arburst,
  input  logic arvalid,
  output logic arready,
  output logic [1:0] rid,
  output logic [63:0] rdata,
  output logic [1:0] rresp,
  output logic rlast,
  output logic rvalid,
  input  logic rready
);

  typedef struct {
    logic [1:0] id;
    logic [31:0] address;
    longint ready_at;
    int error_beat;                             // -1 for a clean burst
  } burst_t;

  burst_t reads[$];
  int read_slot;                                // burst on R, or -1
  int read_beat;

  bit write_open;                               // AW taken, B not yet taken
  logic [31:0] write_address;
  int write_beat;
  logic [63:0] write_data[8];
  bit b_pending;
  longint b_at;
  logic [1:0] b_code;

  int reset_edges;
  bit trace;
  logic ar_stall;
  logic aw_stall;
  logic w_stall;
  logic [31:0] ar_held;
  logic [31:0] aw_held;
  logic [63:0] w_held;

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic int pick_burst();
    int choices[$];
    bit older_same_id;
    foreach (reads[i]) begin
      if (reads[i].ready_at > cycle)
        continue;
      older_same_id = 0;
      for (int j = 0; j < i; j++)
        if (reads[j].id == reads[i].id)
          older_same_id = 1;
      if (!older_same_id)
        choices.push_back(i);
    end
    if (choices.size() == 0)
      return -1;
    return choices[$urandom_range(choices.size() - 1, 0)];
  endfunction

  initial begin
    awready = 0;
    wready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    arready = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    read_slot = -1;
    reset_edges = 0;
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (!rst_n) begin

      // LINK RESET
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 3 && (arvalid !== 1'b0 || awvalid !== 1'b0 || wvalid !== 1'b0))
        fail("memory master drives a valid while in reset");
      reads.delete();
      read_slot = -1;
      write_open = 0;
      write_beat = 0;
      b_pending = 0;
      ar_stall <= 0;
      aw_stall <= 0;
      w_stall <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
    end else begin
      reset_edges <= 0;

      // STABILITY WHILE STALLED
      if (ar_stall && (arvalid !== 1'b1 || araddr !== ar_held))
        fail("AR dropped or changed before ARREADY");
      if (aw_stall && (awvalid !== 1'b1 || awaddr !== aw_held))
        fail("AW dropped or changed before AWREADY");
      if (w_stall && (wvalid !== 1'b1 || wdata !== w_held))
        fail("W dropped or changed before WREADY");
      ar_stall <= arvalid && !arready;
      aw_stall <= awvalid && !awready;
      w_stall <= wvalid && !wready;
      ar_held <= araddr;
      aw_held <= awaddr;
      w_held <= wdata;

      // READ ADDRESS
      if (arvalid && arready) begin
        burst_t burst;
        if (arlen !== 8'd7 || arsize !== 3'd3 || arburst !== 2'd1 || araddr[5:0] !== 6'd0)
          fail($sformatf("fill burst at %h is not eight 64-bit INCR beats from word 0", araddr));
        if (arid !== araddr[7:6])
          fail($sformatf("ARID %0d differs from the bank of %h", arid, araddr));
        if ((write_open || awvalid) && araddr[31:6] == (write_open ? write_address[31:6] : awaddr[31:6]))
          fail($sformatf("fill of line %h issued while a write of it is unanswered", araddr));
        burst.id = arid;
        burst.address = araddr;
        burst.ready_at = cycle + $urandom_range(read_latency_max, read_latency_min);
        burst.error_beat = -1;
        foreach (fill_error_lines[i])
          if (fill_error_lines[i] == line_index(araddr)) begin
            burst.error_beat = $urandom_range(7, 0);
            fill_error_lines.delete(i);
            break;
          end
        if (burst.error_beat < 0 && chance(fill_error_percent))
          burst.error_beat = $urandom_range(7, 0);
        if (burst.error_beat >= 0)
          failed_fill_lines[line_index(araddr)] = 1;
        reads.push_back(burst);
        read_burst_count++;
        if (trace)
          $display("TRACE %0d memory AR %h id %0d%s", cycle, araddr, arid, choose(burst.error_beat >= 0, " with an error", ""));
        if (read_bursts.exists(line_index(araddr)))
          read_bursts[line_index(araddr)]++;
        else
          read_bursts[line_index(araddr)] = 1;
      end
      arready <= chance(ar_ready_percent);

      // READ DATA
      if (rvalid && rready) begin
        read_beat++;
        if (read_beat == 8) begin
          reads.delete(read_slot);
          read_slot = -1;
        end
      end
      if (!rvalid || rready) begin
        if (read_slot < 0 && chance(r_valid_percent)) begin
          read_slot = pick_burst();
          read_beat = 0;
        end
        if (read_slot >= 0 && chance(r_valid_percent)) begin
          rvalid <= 1;
          rid <= reads[read_slot].id;
          rdata <= memory_read(word_index(reads[read_slot].address) + read_beat);
          rresp <= (reads[read_slot].error_beat == read_beat) ? 2'b10 : 2'b00;
          rlast <= read_beat == 7;
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end

      // WRITE ADDRESS
      if (awvalid && awready) begin
        if (write_open)
          fail("second write burst before the first was answered");
        if (awlen !== 8'd7 || awsize !== 3'd3 || awburst !== 2'd1 || awid !== 2'd0 || awaddr[5:0] !== 6'd0)
          fail($sformatf("write burst at %h is not eight 64-bit INCR beats with AWID 0", awaddr));
        if (trace)
          $display("TRACE %0d memory AW %h", cycle, awaddr);
        write_open = 1;
        write_address = awaddr;
        write_beat = 0;
        write_burst_count++;
      end
      awready <= !hold_aw_ready && !write_open && chance(aw_ready_percent);

      // WRITE DATA
      if (wvalid && wready) begin
        if (wstrb !== 8'hFF)
          fail($sformatf("write beat with strobes %h", wstrb));
        if (wlast !== (write_beat == 7))
          fail("WLAST not on the eighth beat");
        write_data[write_beat] = wdata;
        write_beat++;
        if (write_beat == 8) begin
          for (int w = 0; w < 8; w++) begin
            model_memory_write(word_index(write_address) + w, write_data[w]);
            memory_words[word_index(write_address) + w] = write_data[w];
          end
          b_pending = 1;
          b_at = cycle + write_latency;
          b_code = 2'b00;
          if (write_errors_pending > 0) begin
            b_code = 2'b10;
            write_errors_pending--;
          end
        end
      end
      wready <= write_open && write_beat < 8 && chance(w_ready_percent);

      // WRITE RESPONSE
      if (bvalid && bready) begin
        write_open = 0;
        b_pending = 0;
      end
      if (bvalid && !bready)
        bvalid <= 1;
      else if (b_pending && !(bvalid && bready) && cycle >= b_at && chance(b_valid_percent)) begin
        bvalid <= 1;
        bid <= 2'd0;
        bresp <= b_code;
      end else
        bvalid <= 0;
    end
  end

endmodule

// Control registers behind the AXI4-Lite slave, with the event counters on the core clock.
module asyut_cfg_regs import asyut_pkg::*; #(
  parameter int PIPELINES = 4
) (
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  input  logic clk,
  input  logic rst_n,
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
  input  bank_events_t [PIPELINES-1:0] pipe_events,
  input  logic writeback_event,
  input  logic commit_event,
  input  logic rollback_event,
  input  logic vb_full,
  input  logic ckpt_error,
  input  logic ckpt_lost,
  output inject_t inject,
  input  logic [PIPELINES-1:0] inject_done,
  input  logic bist_running,
  input  logic bist_passed,
  input  logic bist_refused,
  input  logic [20:0] bist_fail_map
);

  // REGISTER OFFSETS, WORD ADDRESSES
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CONFIG = 10'h001;
  localparam logic [9:0] ADDRESS_STATUS = 10'h002;
  localparam logic [9:0] ADDRESS_ECC_CORRECTED = 10'h004;
  localparam logic [9:0] ADDRESS_ECC_UNCORRECTABLE = 10'h005;
  localparam logic [9:0] ADDRESS_ERROR_LOG = 10'h006;
  localparam logic [9:0] ADDRESS_ERROR_ADDR = 10'h007;
  localparam logic [9:0] ADDRESS_INJECT = 10'h008;
  localparam logic [9:0] ADDRESS_HITS = 10'h00C;
  localparam logic [9:0] ADDRESS_MISSES = 10'h00D;
  localparam logic [9:0] ADDRESS_WRITEBACKS = 10'h00E;
  localparam logic [9:0] ADDRESS_COMMITS = 10'h00F;
  localparam logic [9:0] ADDRESS_ROLLBACKS = 10'h010;
  localparam logic [9:0] ADDRESS_COUNTER_CLEAR = 10'h011;
  localparam logic [9:0] ADDRESS_BIST_FAILS = 10'h014;

  localparam logic [31:0] ID_VALUE = 32'h41534C32;
  localparam int COUNT_BITS = $clog2(PIPELINES + 1);

  logic slave_open;                            // low in reset, so that no channel is ready
  logic write_address_held;
  logic write_data_held;
  logic [9:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_commit;
  logic counter_clear_request;
  logic log_clear_request;
  logic inject_armed;
  logic inject_spent;
  logic [20:1] inject_value;                   // INJECT bits above armed
  logic [31:0] read_value;

  logic [PIPELINES-1:0] hit_seen;
  logic [PIPELINES-1:0] miss_seen;
  logic [PIPELINES-1:0] corrected_seen;
  logic [PIPELINES-1:0] uncorrectable_seen;
  logic writeback_seen;
  logic commit_seen;
  logic rollback_seen;
  logic counter_clear_taken;
  logic log_clear_taken;
  logic counter_clear;
  logic log_clear;
  logic [31:0] count_corrected;
  logic [31:0] count_uncorrectable;
  logic [31:0] count_hits;
  logic [31:0] count_misses;
  logic [31:0] count_writebacks;
  logic [31:0] count_commits;
  logic [31:0] count_rollbacks;

  logic [PIPELINES-1:0] error_valid;
  logic error_pending;
  logic error_tag;
  logic error_lost;
  logic error_way;
  logic [5:0] error_set;
  logic [31:3] error_addr;
  logic log_valid;
  logic log_tag;
  logic log_lost;
  logic log_way;
  logic [5:0] log_set;
  logic [31:3] log_addr;

  // WRITE CHANNEL
  assign s_axil_awready = slave_open & ~write_address_held & ~s_axil_bvalid;
  assign s_axil_wready = slave_open & ~write_data_held & ~s_axil_bvalid;
  assign s_axil_bresp = 2'b00;
  assign write_commit = write_address_held & write_data_held;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      slave_open <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      slave_open <= 1'b1;
      if (write_commit) begin
        write_address_held <= 1'b0;
      end else if (s_axil_awvalid && s_axil_awready) begin
        write_address_held <= 1'b1;
      end
      if (write_commit) begin
        write_data_held <= 1'b0;
      end else if (s_axil_wvalid && s_axil_wready) begin
        write_data_held <= 1'b1;
      end
      if (write_commit) begin
        s_axil_bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_address <= s_axil_awaddr[11:2];
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // CLEAR REQUESTS
  // Each request is high for one cfg_clk cycle, which spans two clk edges. The clk side acts at
  // the first of them only.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      counter_clear_request <= 1'b0;
      log_clear_request <= 1'b0;
    end else begin
      counter_clear_request <= write_commit && write_address == ADDRESS_COUNTER_CLEAR && write_strobe[0] && write_data[0];
      log_clear_request <= write_commit && write_address == ADDRESS_ERROR_LOG && write_strobe[3] && write_data[31];
    end
  end

  // ERROR INJECTION
  // inject_spent masks armed from the clk edge after the flip, before the cfg_clk register can
  // clear, so that no second write is flipped. A write that arms again in the cfg_clk cycle that
  // clears armed is dropped, and armed then reads 0.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      inject_armed <= 1'b0;
      inject_value <= '0;
    end else begin
      if (inject_spent) begin
        inject_armed <= 1'b0;
      end else if (write_commit && write_address == ADDRESS_INJECT && write_strobe[0]) begin
        inject_armed <= write_data[0];
      end
      if (write_commit && write_address == ADDRESS_INJECT) begin
        if (write_strobe[0]) begin
          inject_value[7:1] <= write_data[7:1];
        end
        if (write_strobe[1]) begin
          inject_value[15:8] <= write_data[15:8];
        end
        if (write_strobe[2]) begin
          inject_value[20:16] <= write_data[20:16];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_spent <= 1'b0;
    end else if (|inject_done) begin
      inject_spent <= 1'b1;
    end else if (!inject_armed) begin
      inject_spent <= 1'b0;
    end
  end

  assign inject.armed = inject_armed & ~inject_spent;
  assign inject.target = inject_value[2:1];
  assign inject.bank = inject_value[4:3];
  assign inject.way = inject_value[5];
  assign inject.bit_first = inject_value[12:6];
  assign inject.bit_second = inject_value[19:13];
  assign inject.flip_second = inject_value[20];

  // READ CHANNEL
  always_comb begin
    case (s_axil_araddr[11:2])
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONFIG: read_value = 32'(PIPELINES);
      ADDRESS_STATUS: read_value = {26'd0, bist_refused, bist_passed, bist_running, ckpt_lost, ckpt_error, vb_full};
      ADDRESS_ECC_CORRECTED: read_value = count_corrected;
      ADDRESS_ECC_UNCORRECTABLE: read_value = count_uncorrectable;
      ADDRESS_ERROR_LOG: read_value = {log_valid, log_tag, log_lost, bank_of(log_addr), log_way, 20'd0, log_set};
      ADDRESS_ERROR_ADDR: read_value = {log_addr, 3'd0};
      ADDRESS_INJECT: read_value = {11'd0, inject_value, inject.armed};
      ADDRESS_HITS: read_value = count_hits;
      ADDRESS_MISSES: read_value = count_misses;
      ADDRESS_WRITEBACKS: read_value = count_writebacks;
      ADDRESS_COMMITS: read_value = count_commits;
      ADDRESS_ROLLBACKS: read_value = count_rollbacks;
      ADDRESS_BIST_FAILS: read_value = {11'd0, bist_fail_map};
      default: read_value = 32'd0;
    endcase
  end

  assign s_axil_arready = slave_open & ~s_axil_rvalid;
  assign s_axil_rresp = 2'b00;

  // Counters and the error log are clk registers. cfg_clk edges are clk edges, so rdata takes a
  // settled value without a synchronizer.
  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (s_axil_arvalid && s_axil_arready) begin
      s_axil_rdata <= read_value;
    end
  end

  // EVENT CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_seen <= '0;
      miss_seen <= '0;
      corrected_seen <= '0;
      uncorrectable_seen <= '0;
      writeback_seen <= 1'b0;
      commit_seen <= 1'b0;
      rollback_seen <= 1'b0;
      counter_clear_taken <= 1'b0;
      log_clear_taken <= 1'b0;
    end else begin
      for (int k = 0; k < PIPELINES; k++) begin
        hit_seen[k] <= pipe_events[k].hit;
        miss_seen[k] <= pipe_events[k].miss;
        corrected_seen[k] <= pipe_events[k].corrected;
        uncorrectable_seen[k] <= pipe_events[k].uncorrectable;
      end
      writeback_seen <= writeback_event;
      commit_seen <= commit_event;
      rollback_seen <= rollback_event;
      counter_clear_taken <= counter_clear_request;
      log_clear_taken <= log_clear_request;
    end
  end

  assign counter_clear = counter_clear_request & ~counter_clear_taken;
  assign log_clear = log_clear_request & ~log_clear_taken;

  // COUNTERS
  // A clear keeps the events of its own cycle, so no pulse is lost.
  function automatic logic [COUNT_BITS-1:0] ones(input logic [PIPELINES-1:0] pulses);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int k = 0; k < PIPELINES; k++) begin
      total = total + COUNT_BITS'(pulses[k]);
    end
    return total;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_corrected <= 32'd0;
      count_uncorrectable <= 32'd0;
      count_hits <= 32'd0;
      count_misses <= 32'd0;
      count_writebacks <= 32'd0;
      count_commits <= 32'd0;
      count_rollbacks <= 32'd0;
    end else begin
      if (counter_clear || (|corrected_seen)) begin
        count_corrected <= (counter_clear ? 32'd0 : count_corrected) + 32'(ones(corrected_seen));
      end
      if (counter_clear || (|uncorrectable_seen)) begin
        count_uncorrectable <= (counter_clear ? 32'd0 : count_uncorrectable) + 32'(ones(uncorrectable_seen));
      end
      if (counter_clear || (|hit_seen)) begin
        count_hits <= (counter_clear ? 32'd0 : count_hits) + 32'(ones(hit_seen));
      end
      if (counter_clear || (|miss_seen)) begin
        count_misses <= (counter_clear ? 32'd0 : count_misses) + 32'(ones(miss_seen));
      end
      if (counter_clear || writeback_seen) begin
        count_writebacks <= (counter_clear ? 32'd0 : count_writebacks) + 32'(writeback_seen);
      end
      if (counter_clear || commit_seen) begin
        count_commits <= (counter_clear ? 32'd0 : count_commits) + 32'(commit_seen);
      end
      if (counter_clear || rollback_seen) begin
        count_rollbacks <= (counter_clear ? 32'd0 : count_rollbacks) + 32'(rollback_seen);
      end
    end
  end

  // ERROR LOG
  // Lowest pipeline first
  always_comb begin
    error_valid = '0;
    for (int k = 0; k < PIPELINES; k++) begin
      error_valid[k] = pipe_events[k].log_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_pending <= 1'b0;
    end else begin
      error_pending <= |error_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = PIPELINES - 1; k >= 0; k--) begin
      if (error_valid[k]) begin
        error_tag <= pipe_events[k].log_tag;
        error_lost <= pipe_events[k].log_lost;
        error_way <= pipe_events[k].log_way;
        error_set <= pipe_events[k].log_set;
        error_addr <= pipe_events[k].log_addr;
      end
    end
  end

  // A clear in the cycle of a new error logs that error, since it is the first after the clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_valid <= 1'b0;
      log_tag <= 1'b0;
      log_lost <= 1'b0;
      log_way <= 1'b0;
      log_set <= 6'd0;
      log_addr <= '0;
    end else if (error_pending && (log_clear || !log_valid)) begin
      log_valid <= 1'b1;
      log_tag <= error_tag;
      log_lost <= error_lost;
      log_way <= error_way;
      log_set <= error_set;
      log_addr <= error_addr;
    end else if (log_clear) begin
      log_valid <= 1'b0;
      log_tag <= 1'b0;
      log_lost <= 1'b0;
      log_way <= 1'b0;
      log_set <= 6'd0;
      log_addr <= '0;
    end
  end

endmodule

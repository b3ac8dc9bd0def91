// Body shared by the gating and engine testbench tops, included inside each top's module.

  // CLOCKS AND RESETS
  real period_ns;
  real tck_half_ns;
  logic clk;
  logic cfg_clk;
  logic jtag_tck;
  logic rst_n;
  logic cfg_rst_n;
  logic jtag_trst_n;

  // CORE PORTS
  logic [3:0] core_req_valid;
  logic [3:0] core_req_ready;
  logic [3:0] core_req_write;
  logic [3:0][31:0] core_req_addr;
  logic [3:0][63:0] core_req_wdata;
  logic [3:0][7:0] core_req_be;
  logic [3:0] core_rsp_valid;
  logic [3:0][63:0] core_rsp_rdata;
  logic [3:0][1:0] core_rsp_status;

  // CHECKPOINT
  logic ckpt_req;
  logic ckpt_rollback;
  logic ckpt_ack;
  logic ckpt_failed;
  logic ckpt_vb_full;
  logic ckpt_error;
  logic ckpt_lost;

  // MEMORY
  logic [1:0] m_axi_awid;
  logic [31:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [63:0] m_axi_wdata;
  logic [7:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [1:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_arid;
  logic [31:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [1:0] m_axi_rid;
  logic [63:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // CONTROL PORT
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  // JTAG AND SCAN
  logic jtag_tms;
  logic jtag_tdi;
  logic jtag_tdo;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // PIN DELAY
  // Inputs driven from a clock edge reach the design 1 ns later, so that a gated clock inside the
  // design never takes a value that the bench changed at the same edge.
  localparam realtime PIN_DELAY = 1.0;
  logic [3:0] pin_core_req_valid;
  logic [3:0] pin_core_req_write;
  logic [3:0][31:0] pin_core_req_addr;
  logic [3:0][63:0] pin_core_req_wdata;
  logic [3:0][7:0] pin_core_req_be;
  logic pin_ckpt_req;
  logic pin_ckpt_rollback;
  logic pin_m_axi_awready;
  logic pin_m_axi_wready;
  logic [1:0] pin_m_axi_bid;
  logic [1:0] pin_m_axi_bresp;
  logic pin_m_axi_bvalid;
  logic pin_m_axi_arready;
  logic [1:0] pin_m_axi_rid;
  logic [63:0] pin_m_axi_rdata;
  logic [1:0] pin_m_axi_rresp;
  logic pin_m_axi_rlast;
  logic pin_m_axi_rvalid;
  logic [11:0] pin_s_axil_awaddr;
  logic pin_s_axil_awvalid;
  logic [31:0] pin_s_axil_wdata;
  logic [3:0] pin_s_axil_wstrb;
  logic pin_s_axil_wvalid;
  logic pin_s_axil_bready;
  logic [11:0] pin_s_axil_araddr;
  logic pin_s_axil_arvalid;
  logic pin_s_axil_rready;

  assign #(PIN_DELAY) pin_core_req_valid = core_req_valid;
  assign #(PIN_DELAY) pin_core_req_write = core_req_write;
  assign #(PIN_DELAY) pin_core_req_addr = core_req_addr;
  assign #(PIN_DELAY) pin_core_req_wdata = core_req_wdata;
  assign #(PIN_DELAY) pin_core_req_be = core_req_be;
  assign #(PIN_DELAY) pin_ckpt_req = ckpt_req;
  assign #(PIN_DELAY) pin_ckpt_rollback = ckpt_rollback;
  assign #(PIN_DELAY) pin_m_axi_awready = m_axi_awready;
  assign #(PIN_DELAY) pin_m_axi_wready = m_axi_wready;
  assign #(PIN_DELAY) pin_m_axi_bid = m_axi_bid;
  assign #(PIN_DELAY) pin_m_axi_bresp = m_axi_bresp;
  assign #(PIN_DELAY) pin_m_axi_bvalid = m_axi_bvalid;
  assign #(PIN_DELAY) pin_m_axi_arready = m_axi_arready;
  assign #(PIN_DELAY) pin_m_axi_rid = m_axi_rid;
  assign #(PIN_DELAY) pin_m_axi_rdata = m_axi_rdata;
  assign #(PIN_DELAY) pin_m_axi_rresp = m_axi_rresp;
  assign #(PIN_DELAY) pin_m_axi_rlast = m_axi_rlast;
  assign #(PIN_DELAY) pin_m_axi_rvalid = m_axi_rvalid;
  assign #(PIN_DELAY) pin_s_axil_awaddr = s_axil_awaddr;
  assign #(PIN_DELAY) pin_s_axil_awvalid = s_axil_awvalid;
  assign #(PIN_DELAY) pin_s_axil_wdata = s_axil_wdata;
  assign #(PIN_DELAY) pin_s_axil_wstrb = s_axil_wstrb;
  assign #(PIN_DELAY) pin_s_axil_wvalid = s_axil_wvalid;
  assign #(PIN_DELAY) pin_s_axil_bready = s_axil_bready;
  assign #(PIN_DELAY) pin_s_axil_araddr = s_axil_araddr;
  assign #(PIN_DELAY) pin_s_axil_arvalid = s_axil_arvalid;
  assign #(PIN_DELAY) pin_s_axil_rready = s_axil_rready;

  asyut_l2 dut (
    .core_req_valid (pin_core_req_valid),
    .core_req_write (pin_core_req_write),
    .core_req_addr (pin_core_req_addr),
    .core_req_wdata (pin_core_req_wdata),
    .core_req_be (pin_core_req_be),
    .ckpt_req (pin_ckpt_req),
    .ckpt_rollback (pin_ckpt_rollback),
    .m_axi_awready (pin_m_axi_awready),
    .m_axi_wready (pin_m_axi_wready),
    .m_axi_bid (pin_m_axi_bid),
    .m_axi_bresp (pin_m_axi_bresp),
    .m_axi_bvalid (pin_m_axi_bvalid),
    .m_axi_arready (pin_m_axi_arready),
    .m_axi_rid (pin_m_axi_rid),
    .m_axi_rdata (pin_m_axi_rdata),
    .m_axi_rresp (pin_m_axi_rresp),
    .m_axi_rlast (pin_m_axi_rlast),
    .m_axi_rvalid (pin_m_axi_rvalid),
    .s_axil_awaddr (pin_s_axil_awaddr),
    .s_axil_awvalid (pin_s_axil_awvalid),
    .s_axil_wdata (pin_s_axil_wdata),
    .s_axil_wstrb (pin_s_axil_wstrb),
    .s_axil_wvalid (pin_s_axil_wvalid),
    .s_axil_bready (pin_s_axil_bready),
    .s_axil_araddr (pin_s_axil_araddr),
    .s_axil_arvalid (pin_s_axil_arvalid),
    .s_axil_rready (pin_s_axil_rready),
    .*
  );

  asyut_axi_memory memory (
    .clk (clk),
    .rst_n (rst_n),
    .awid (m_axi_awid),
    .awaddr (m_axi_awaddr),
    .awlen (m_axi_awlen),
    .awsize (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata (m_axi_wdata),
    .wstrb (m_axi_wstrb),
    .wlast (m_axi_wlast),
    .wvalid (m_axi_wvalid),
    .wready (m_axi_wready),
    .bid (m_axi_bid),
    .bresp (m_axi_bresp),
    .bvalid (m_axi_bvalid),
    .bready (m_axi_bready),
    .arid (m_axi_arid),
    .araddr (m_axi_araddr),
    .arlen (m_axi_arlen),
    .arsize (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid (m_axi_rid),
    .rdata (m_axi_rdata),
    .rresp (m_axi_rresp),
    .rlast (m_axi_rlast),
    .rvalid (m_axi_rvalid),
    .rready (m_axi_rready)
  );

  asyut_axil_master control (
    .cfg_clk (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .awaddr (s_axil_awaddr),
    .awvalid (s_axil_awvalid),
    .awready (s_axil_awready),
    .wdata (s_axil_wdata),
    .wstrb (s_axil_wstrb),
    .wvalid (s_axil_wvalid),
    .wready (s_axil_wready),
    .bresp (s_axil_bresp),
    .bvalid (s_axil_bvalid),
    .bready (s_axil_bready),
    .araddr (s_axil_araddr),
    .arvalid (s_axil_arvalid),
    .arready (s_axil_arready),
    .rdata (s_axil_rdata),
    .rresp (s_axil_rresp),
    .rvalid (s_axil_rvalid),
    .rready (s_axil_rready)
  );

  asyut_jtag_driver tap (
    .jtag_tck (jtag_tck),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi),
    .jtag_tdo (jtag_tdo)
  );

  // CLOCK GENERATION
  // cfg_clk toggles with each rising edge of clk, so their rising edges stay aligned.
  initial begin
    period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 0;
    cfg_clk = 0;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  initial begin
    tck_half_ns = 25.0;
    void'($value$plusargs("tck_half_ns=%f", tck_half_ns));
    jtag_tck = 0;
    #3.3;
    forever begin
      #(tck_half_ns);
      jtag_tck = !jtag_tck;
    end
  end

  // REQUEST RECORDS
  typedef struct {
    int id;
    bit write;
    logic [31:0] address;
    logic [63:0] data;
    logic [7:0] enables;
    int delay;                                  // idle cycles before it is presented
    bit unchecked;                              // load data not judged
    bit must_fail;                              // answered Uncorrectable
    longint accepted;
  } request_t;

  request_t port_queue[4][$];
  request_t outstanding[4][$];
  logic [63:0] answer_data[int];
  logic [1:0] answer_status[int];
  longint answer_cycle[int];
  longint accept_cycle[int];
  int next_id;
  int accepted_count;
  int response_count;
  longint watchdog_cycles;
  int reset_edges;
  bit reset_done;

  // CHECKPOINT STATE
  bit op_open;
  bit op_rollback;
  longint op_start;
  bit wait_request_low;
  bit ack_previous;
  int commits_applied;
  int rollbacks_applied;
  bit commit_may_fail;                          // an injected error may turn the commit into a rollback
  longint last_apply_cycle;

  initial begin
    rst_n = 0;
    cfg_rst_n = 0;
    jtag_trst_n = 0;
    core_req_valid = '0;
    core_req_write = '0;
    core_req_addr = '0;
    core_req_wdata = '0;
    core_req_be = '0;
    ckpt_req = 0;
    ckpt_rollback = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    next_id = 0;
    watchdog_cycles = 40000;
    reset_edges = 0;
    reset_done = 0;
    op_open = 0;
    wait_request_low = 0;
    ack_previous = 0;
    commit_may_fail = 0;
  end

  // PORTS, CHECKPOINT AND GLOBAL CHECKS
  // Each edge is handled in a fixed order: responses, the checkpoint's apply, acceptances, the
  // start of a checkpoint and the drive for the next cycle.
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", cycle));
      finish_run();
    end

    if (!rst_n) begin

      // IN RESET
      reset_edges++;
      if (reset_edges >= 4 && core_req_ready !== 4'b0)
        fail($sformatf("core_req_ready %b while in reset", core_req_ready));
      for (int p = 0; p < 4; p++)
        outstanding[p].delete();
      core_req_valid <= '0;
      ckpt_req <= 0;
      op_open = 0;
      wait_request_low = 0;
      ack_previous = 0;
      model_reset();
      if (reset_edges >= 4)
        reset_done = 1;
    end else begin
      reset_edges = 0;

      if (reset_done && ($isunknown(core_req_ready) || $isunknown(core_rsp_valid)
                         || $isunknown({ckpt_ack, ckpt_failed, ckpt_vb_full, ckpt_error, ckpt_lost})))
        fail("unknown value on a core or checkpoint output after reset");

      // RESPONSES
      for (int p = 0; p < 4; p++)
        if (core_rsp_valid[p] === 1'b1) begin
          if (outstanding[p].size() == 0)
            fail($sformatf("port %0d answered with nothing outstanding", p));
          else
            answer(p, outstanding[p].pop_front());
        end

      // CHECKPOINT APPLIED
      if (ckpt_ack === 1'b1 && !ack_previous) begin
        if (!op_open)
          fail("ckpt_ack rose without a checkpoint request");
        else begin
          for (int p = 0; p < 4; p++)
            if (outstanding[p].size() != 0)
              fail($sformatf("ckpt_ack with %0d requests of port %0d unanswered", outstanding[p].size(), p));
          if (ckpt_failed === 1'b1 && op_rollback && commit_may_fail)
            fail("ckpt_failed on a rollback");
          else if (ckpt_failed === 1'b1 && !commit_may_fail)
            fail("checkpoint answered with ckpt_failed and no error injected");

          // A commit turned into a rollback by an error drops the epoch's stores.
          if (commit_may_fail && !op_rollback && ckpt_failed === 1'b1) begin
            if (early_write_seen)
              fail("a failed commit had already sent Speculative data to memory");
            model_rollback();
            rollbacks_applied++;
          end else if (op_rollback) begin
            model_rollback();
            rollbacks_applied++;
          end else begin
            model_commit();
            commits_applied++;
          end
          last_apply_cycle = cycle;
          passed("checkpoint handshake");
        end
        op_open = 0;
        commit_open = 0;
        early_commit_seen = 0;
        early_write_seen = 0;
        wait_request_low = 1;
      end
      ack_previous = ckpt_ack === 1'b1;

      // ACCEPTANCES
      for (int p = 0; p < 4; p++)
        if (pin_core_req_valid[p] && core_req_ready[p] === 1'b1) begin
          request_t request;
          request = port_queue[p].pop_front();
          request.accepted = cycle;
          accept_cycle[request.id] = cycle;
          if (op_open && cycle > op_start)
            fail($sformatf("port %0d accepted a request %0d edges after ckpt_req was sampled high", p, cycle - op_start));
          if (outstanding[p].size() >= 8)
            fail($sformatf("port %0d accepted a ninth unanswered request", p));
          if (request.write)
            model_store(request.id, p, request.address, request.data, request.enables);
          outstanding[p].push_back(request);
          accepted_count++;
        end

      // CHECKPOINT REQUESTED
      if (pin_ckpt_req && !op_open && !wait_request_low && !ckpt_ack) begin
        op_open = 1;
        op_rollback = pin_ckpt_rollback;
        op_start = cycle;
        commit_open = !pin_ckpt_rollback;
        early_commit_seen = 0;
        early_write_seen = 0;
      end
      if (!pin_ckpt_req && wait_request_low)
        wait_request_low = 0;
      if (op_open && commit_open && ckpt_vb_full === 1'b1)
        early_commit_seen = 1;

      // DRIVE
      for (int p = 0; p < 4; p++) begin
        if (pin_core_req_valid[p] && core_req_ready[p] !== 1'b1)
          continue;
        if (port_queue[p].size() == 0) begin
          core_req_valid[p] <= 0;
        end else if (port_queue[p][0].delay > 0) begin
          port_queue[p][0].delay--;
          core_req_valid[p] <= 0;
        end else begin
          core_req_valid[p] <= 1;
          core_req_write[p] <= port_queue[p][0].write;
          core_req_addr[p] <= port_queue[p][0].address;
          core_req_wdata[p] <= port_queue[p][0].data;
          core_req_be[p] <= port_queue[p][0].enables;
        end
      end
    end
  end

  function automatic void answer(int port, request_t request);
    logic [1:0] status;
    logic [63:0] data;
    string expected;
    status = core_rsp_status[port];
    data = core_rsp_rdata[port];
    response_count++;
    answer_data[request.id] = data;
    answer_status[request.id] = status;
    answer_cycle[request.id] = cycle;
    if (request.must_fail) begin
      if (status !== 2'd1)
        fail($sformatf("port %0d %s at %h answered with status %b, Uncorrectable expected", port,
                       choose(request.write, "store", "load"), request.address, status));
      else
        passed("Uncorrectable answers");
      return;
    end
    if (status !== 2'd0) begin
      fail($sformatf("port %0d %s at %h answered with status %b", port, choose(request.write, "store", "load"), request.address, status));
      return;
    end
    if (request.write) begin
      if (data !== 64'd0)
        fail($sformatf("port %0d store at %h answered with data %h", port, request.address, data));
      model_store_answered(request.id, request.address, 0);
    end else if (op_open && op_rollback) begin
      passed("loads in a rollback drain, not judged");
    end else if (!request.unchecked) begin
      if (!model_load(port, request.address, request.accepted, data, expected))
        fail($sformatf("port %0d load at %h returned %h, expected %s", port, request.address, data, expected));
      else
        passed("load data");
    end
    passed("responses in order");
  endfunction

  // TRAFFIC TASKS
  task automatic issue(input int port, input bit write, input logic [31:0] address, input logic [63:0] data,
                       input logic [7:0] enables, input int delay, output int id);
    request_t request;
    request.id = next_id;
    request.write = write;
    request.address = {address[31:3], 3'b0};
    request.data = write ? data : 64'd0;
    request.enables = write ? enables : 8'd0;
    request.delay = delay;
    request.unchecked = 0;
    request.must_fail = 0;
    request.accepted = -1;
    port_queue[port].push_back(request);
    id = next_id;
    next_id++;
  endtask

  task automatic wait_answer(input int id);
    longint limit;
    limit = cycle + ANSWER_LIMIT;
    while (!answer_status.exists(id)) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("request %0d not answered", id));
        finish_run();
      end
    end
  endtask

  task automatic wait_accepted(input int id);
    longint limit;
    limit = cycle + ANSWER_LIMIT;
    while (!accept_cycle.exists(id)) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("request %0d not accepted", id));
        finish_run();
      end
    end
  endtask

  task automatic load(input int port, input logic [31:0] address);
    int id;
    issue(port, 0, address, 0, 0, 0, id);
    wait_answer(id);
  endtask

  task automatic store(input int port, input logic [31:0] address, input logic [63:0] data);
    int id;
    issue(port, 1, address, data, 8'hFF, 0, id);
    wait_answer(id);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < 4; p++)
      if (port_queue[p].size() != 0 || outstanding[p].size() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_ports_idle();
    longint limit;
    limit = cycle + DRAIN_LIMIT;
    while (!ports_idle()) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("ports did not drain");
        finish_run();
      end
    end
  endtask

  task automatic idle_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  // CHECKPOINT DRIVER
  // ckpt_req rises at the edge after the call and falls once ckpt_ack is seen.
  task automatic checkpoint(input bit rollback);
    longint limit;
    @(posedge clk);
    while (ckpt_ack !== 1'b0 || !rst_n)
      @(posedge clk);
    ckpt_req <= 1;
    ckpt_rollback <= rollback;
    limit = cycle + ANSWER_LIMIT;
    do begin
      @(posedge clk);
      if (!rst_n)
        return;
      if (cycle > limit) begin
        fail("ckpt_ack never rose");
        finish_run();
      end
    end while (ckpt_ack !== 1'b1);
    ckpt_req <= 0;
    do
      @(posedge clk);
    while (ckpt_ack !== 1'b0 && rst_n && cycle < limit);
  endtask

  task automatic commit();
    checkpoint(0);
  endtask

  task automatic rollback();
    checkpoint(1);
  endtask

  // CONTROL PORT TASKS
  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit done;
    control.read(address, data, done);
    if (!done)
      fail($sformatf("control read of %h did not complete", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit done;
    control.write(address, data, done);
    if (!done)
      fail($sformatf("control write of %h did not complete", address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h under mask %h", name, data, value, mask));
    else
      passed("registers");
  endtask

  // RESETS
  // A reset starts a little after an edge of its clock and ends in the middle of a low phase.
  task automatic reset_core(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 0;
    for (int p = 0; p < 4; p++)
      port_queue[p].delete();
    repeat (cycles)
      @(posedge clk);
    for (int p = 0; p < 4; p++)
      port_queue[p].delete();
    @(negedge clk);
    rst_n = 1;
  endtask

  // END OF RUN
  function automatic void finish_run();
    $display("CHECK responses: %0d requests accepted, %0d answered in order", accepted_count, response_count);
    $display("CHECK loads: %0d load values compared with the reference model", loads_checked);
    $display("CHECK checkpoint: %0d commits, %0d rollbacks", commits_applied, rollbacks_applied);
    $display("CHECK memory: %0d fills, %0d write bursts, %0d words written", read_burst_count, write_burst_count, words_written);
    foreach (checks_passed[group])
      $display("CHECK %s: %0d passed", group, checks_passed[group]);
    report_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $error("%s bench failed with %0d errors", BENCH_NAME, error_count);
    end
    $finish;
  endfunction

// Runs of the gating testbench, included into asyut_gating_tb.

  // RUN SELECTION
  initial begin
    string test;
    int seed;
    test = "drain_apply";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    startup();
    $display("RUN %s seed %0d period %0.2f ns", test, seed, period_ns);
    case (test)
      "drain_apply": test_drain_apply();
      "apply_idle": test_apply_idle();
      "scan_traffic": test_scan_traffic();
      "reset_units": test_reset_units();
      "mark_update": test_mark_update();
      "bist_clear": test_bist_clear();
      "lru_order": test_lru_order();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

  task automatic startup();
    repeat (10)
      @(posedge clk);
    @(negedge clk);
    jtag_trst_n = 1;
    cfg_rst_n = 1;
    rst_n = 1;
    idle_cycles(4);
  endtask

  // A run fails when the case it was written for did not occur. A ports-only build has no case
  // monitor, so the run is judged at the ports alone.
  task automatic expect_reached(input string name);
`ifndef GATING_PORTS_ONLY
    if (asyut_gating_pkg::count_of(name) == 0)
      fail($sformatf("case not reached: %s", name));
    else
      passed("cases reached");
`endif
  endtask

  // Stores one word into each of count lines of one set. The first two fill both ways and each
  // later one evicts a Speculative line into the victim buffer.
  task automatic speculative_victims(input int port, input int bank, input int set, input int first_tag, input int count);
    for (int i = 0; i < count; i++)
      store(port, word_address(first_tag + i, set, bank, port), random_word());
  endtask

  task automatic check_words(input int port, input int bank, input int set, input int first_tag, input int count, input int word);
    for (int i = 0; i < count; i++)
      load(port, word_address(first_tag + i, set, bank, word));
  endtask

  // Waits until memory has taken every write and no fill is out, with the ports idle.
  task automatic wait_memory_quiet(input int limit);
    int quiet;
    quiet = 0;
    repeat (limit) begin
      @(posedge clk);
      quiet = (m_axi_awvalid || m_axi_wvalid || m_axi_bready || m_axi_arvalid || memory.reads.size() != 0) ? 0 : quiet + 1;
      if (quiet >= 100)
        return;
    end
    fail("memory traffic did not end");
  endtask

  // DRAIN AND CHECKPOINTS
  // Three Speculative victims turn Committed at a commit and start to drain, with AWREADY held low
  // so that the drain stalls. Meanwhile the engines go idle and only hits flow, so the memory
  // interface is held open by the drain alone. Two more victims enter Speculative, and a second
  // operation is applied while the first drain is still under way: a commit, which turns them
  // Committed behind it, or a rollback, which frees them and leaves the drain going. Last, rst_n
  // cuts a stalled drain short.
  task automatic drain_and_checkpoint(input bit second_rollback, input int set);
    int id;
    logic [31:0] hit_line;
    hit_line = line_address(60, set, 3);
    load(3, hit_line);
    speculative_victims(0, 0, set, 100, 5);
    hold_aw_ready = 1;
    commit();
    idle_cycles(30);
    for (int i = 0; i < 24; i++)
      issue(3, 0, hit_line + 32'(8 * (i % 8)), 0, 0, 0, id);
    wait_ports_idle();
    speculative_victims(1, 2, set, 110, 4);
    checkpoint(second_rollback);
    idle_cycles(40);
    hold_aw_ready = 0;
    wait_memory_quiet(4000);
    check_words(2, 0, set, 100, 5, 0);
    check_words(2, 2, set, 110, 4, 1);
    commit();
    wait_memory_quiet(4000);
    passed(second_rollback ? "drain meets a rollback" : "drain under way at an apply");
  endtask

  task automatic drain_cut_by_reset(input int set);
    speculative_victims(0, 0, set, 120, 5);
    hold_aw_ready = 1;
    commit();
    idle_cycles(30);
    reset_core(6);
    hold_aw_ready = 0;
    load(0, word_address(120, set, 0, 0));
    check_words(1, 0, set, 120, 5, 0);
    passed("drain cut by rst_n");
  endtask

  task automatic test_drain_apply();
    watchdog_cycles = 30000;
    drain_and_checkpoint(0, 10);
    drain_and_checkpoint(1, 11);
    drain_cut_by_reset(12);
    expect_reached("drain under way at a commit's apply");
    expect_reached("drain meets a rollback");
    expect_reached("drain with every engine idle");
    expect_reached("hit with the memory gate closed");
    expect_reached("core reset asserted with a unit busy");
  endtask

  // CHECKPOINT AS AN ENGINE RETURNS TO IDLE
  // A store to a Dirty line is served by the engine, which then pushes the old copy to the
  // writeback buffer for eight cycles and returns to idle. The store is answered as the push
  // starts, so a request raised 0 to 11 cycles after the answer is applied in every cycle of the
  // push and of the first idle cycles after it.
  task automatic apply_sweep(input bit rollback_case, input int first_set);
    int id;
    logic [31:0] line;
    for (int d = 0; d < 12; d++) begin
      line = line_address(200 + d, first_set + d, 1);
      store(0, line, random_word());
      commit();
      wait_memory_quiet(400);
      issue(1, 1, line + 8, random_word(), 8'hFF, 0, id);
      wait_answer(id);
      idle_cycles(d);
      checkpoint(rollback_case);
      wait_ports_idle();
      load(2, line);
      load(2, line + 8);
    end
  endtask

  task automatic test_apply_idle();
    watchdog_cycles = 30000;
    apply_sweep(0, 20);
    apply_sweep(1, 40);
    wait_memory_quiet(2000);
    expect_reached("commit applied in an engine's last busy cycle");
    expect_reached("commit applied in an engine's first idle cycle");
  endtask

  // TRAFFIC IN SCAN MODE
  // scan_mode forces every root gate open, so the memory interface and the victim buffer take
  // every edge, as they did before the enables were narrowed. The leaf gates keep their
  // functional enables, since their test enables are tied in RTL. The control port is left alone,
  // because scan mode also moves the control registers onto clk.
  task automatic set_scan_mode(input bit level);
    @(negedge clk);
    if (cfg_clk !== 1'b0)
      @(negedge clk);
    scan_mode = level;
  endtask

  task automatic random_port(input int port, input longint end_cycle);
    int id;
    int bank;
    int set;
    int tag;
    int word;
    bit write;
    while (cycle < end_cycle) begin
      if (port_queue[port].size() < 3) begin
        bank = $urandom_range(3, 0);
        set = 5 + 7 * $urandom_range(1, 0);
        tag = $urandom_range(5, 1);
        write = $urandom_range(99, 0) < 45;
        word = write ? port + 4 * $urandom_range(1, 0) : $urandom_range(7, 0);
        issue(port, write, word_address(tag, set, bank, word), random_word(), write ? 8'hFF : 8'h00,
              ($urandom_range(9, 0) < 7) ? 0 : $urandom_range(5, 1), id);
      end
      @(posedge clk);
    end
  endtask

  task automatic random_checkpoints(input longint end_cycle);
    int wait_cycles;
    int full_cycles;
    while (cycle < end_cycle) begin
      wait_cycles = $urandom_range(400, 100);
      full_cycles = 0;
      while (wait_cycles > 0 && full_cycles < 40 && cycle < end_cycle) begin
        @(posedge clk);
        wait_cycles--;
        full_cycles = ckpt_vb_full ? full_cycles + 1 : 0;
      end
      checkpoint($urandom_range(99, 0) < 30);
    end
  endtask

  task automatic test_scan_traffic();
    longint end_cycle;
    watchdog_cycles = 20000;
    ar_ready_percent = 70;
    r_valid_percent = 80;
    aw_ready_percent = 50;
    w_ready_percent = 75;
    b_valid_percent = 60;
    read_latency_min = 3;
    read_latency_max = 30;
    set_scan_mode(1);
    idle_cycles(4);
    end_cycle = cycle + 4000;
    fork
      random_port(0, end_cycle);
      random_port(1, end_cycle);
      random_port(2, end_cycle);
      random_port(3, end_cycle);
      random_checkpoints(end_cycle);
    join
    wait_ports_idle();
    commit();
    wait_memory_quiet(4000);
    set_scan_mode(0);
    idle_cycles(8);
    for (int b = 0; b < 4; b++)
      for (int t = 1; t <= 5; t++)
        for (int s = 0; s < 2; s++)
          load(b, word_address(t, 5 + 7 * s, b, t % 8));
    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS after traffic in scan mode");
    expect_reached("scan mode with a request in a pipeline");
    expect_reached("victim push");
    expect_reached("drain with every engine idle");
  endtask

  // RESETS OF ONE DOMAIN
  // rst_n at each offset after a miss that evicts a Speculative line, so that it meets the
  // reservation, the read-out, the push into the victim buffer and the fill. A load follows in the
  // first cycle after each reset. Then rst_n in the middle of a BIST run, which is abandoned, and
  // traffic with victims right after it.
  localparam int MBIST_RUNNING = 1;

  task automatic reset_sweep();
    int id;
    for (int d = 0; d < 24; d++) begin
      speculative_victims(0, 1, 30 + d % 8, 300 + 4 * d, 2);
      issue(0, 1, word_address(302 + 4 * d, 30 + d % 8, 1, 0), random_word(), 8'hFF, 0, id);
      wait_accepted(id);
      idle_cycles(d);
      reset_core(4);
      load(1, word_address(300 + 4 * d, 30 + d % 8, 1, 0));
      load(1, word_address(302 + 4 * d, 30 + d % 8, 1, 0));
    end
  endtask

  task automatic reset_in_bist();
    logic [63:0] captured;
    logic [31:0] status;
    int polls;
    tap.reset_by_tms();
    tap.shift_ir(tap.IR_MBIST);
    tap.shift_dr(64'h1, 26, captured);
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_BIST_RUNNING] && polls < 200);
    if (!status[STATUS_BIST_RUNNING])
      fail("STATUS never showed the BIST running");
    idle_cycles(200);
    reset_core(6);
    expect_register(REG_STATUS, 32'h8, 32'h0, "STATUS after rst_n in a BIST run");
    speculative_victims(0, 0, 40, 500, 5);
    speculative_victims(1, 1, 40, 510, 5);
    commit();
    check_words(2, 0, 40, 500, 5, 0);
    check_words(3, 1, 40, 510, 5, 1);
    wait_memory_quiet(4000);
    tap.shift_dr(64'h0, 26, captured);
    if (captured[MBIST_RUNNING] !== 1'b0)
      fail($sformatf("MBIST register %h after rst_n in a run, no run pending expected", captured[25:0]));
    else
      passed("BIST run abandoned");
  endtask

  task automatic test_reset_units();
    watchdog_cycles = 30000;
    reset_sweep();
    reset_in_bist();
    expect_reached("core reset asserted with a unit busy");
    expect_reached("request accepted in the first four cycles after a core reset");
  endtask

  // DOUBLE ERROR AT E BESIDE A WRITE AT M
  // A load that finds a double error in a Clean line clears its valid flop at E. A store or a load
  // issued two cycles behind it reaches M in that cycle and writes or touches the line state of the
  // same bank: in another set group, in another set of the same group, and in the other way of the
  // same set. The error comes from a double flip injected into the fill of word 0 of a fresh set,
  // which the fill puts in way 0. A rollback then clears ckpt_error and the Speculative store.
  // A lost mark shows as a second Uncorrectable load, and a lost update would show as stale data
  // after the rollback.
  localparam int MARK_BANK = 1;

  task automatic mark_beside(input int set, input int other_set, input bit other_write, input string name);
    int load_id;
    int other_id;
    int reached_before;
    logic [31:0] bad_word;
    logic [31:0] other_word;
    logic [31:0] inject;
    bad_word = word_address(700, set, MARK_BANK, 0);
    other_word = word_address(701, other_set, MARK_BANK, 2);
    if (other_set != set)
      load(1, other_word);
    write_register(REG_INJECT, inject_word(INJECT_DATA, MARK_BANK, 0, 3, 17, 1));
    load(0, bad_word + 8);
    read_register(REG_INJECT, inject);
    if (inject[0] !== 1'b0)
      fail($sformatf("%s: injection still armed after the fill", name));
    if (other_set == set)
      load(1, other_word);
    reached_before = asyut_gating_pkg::count_of(name);
    issue(0, 0, bad_word, 0, 0, 0, load_id);
    port_queue[0][port_queue[0].size() - 1].must_fail = 1;
    issue(1, other_write, other_word, random_word(), other_write ? 8'hFF : 8'h00, 2, other_id);
    wait_answer(load_id);
    wait_answer(other_id);
`ifndef GATING_PORTS_ONLY
    if (asyut_gating_pkg::count_of(name) == reached_before)
      fail($sformatf("%s: the load at E and the request at M did not meet", name));
`endif
    rollback();
    load(0, bad_word);
    load(1, other_word);
  endtask

  task automatic test_mark_update();
    watchdog_cycles = 20000;
    mark_beside(8, 16, 1, "mark and update in different set groups");
    mark_beside(24, 25, 1, "mark and update in one set group");
    mark_beside(32, 32, 1, "mark and update in one set group");
    mark_beside(40, 48, 0, "mark and touch in different set groups");
    wait_memory_quiet(2000);
    expect_reached("mark and update in different set groups");
    expect_reached("mark and update in one set group");
    expect_reached("mark and touch in different set groups");
  endtask

  // BIST CLEAR OF THE LINE STATE
  // Clean lines of two sets in every bank are valid when a BIST run starts. The march leaves zero
  // in every tag, data and code word, which is a valid code word with tag 0, so a line whose
  // valid flop survived the clear would answer a load of tag 0 in its set with zero. Loads of
  // tag 0 follow the run, then the lines held before it.
  task automatic test_bist_clear();
    logic [63:0] captured;
    logic [31:0] status;
    int polls;
    watchdog_cycles = 40000;
    for (int b = 0; b < 4; b++) begin
      load(b, line_address(3, 7, b));
      load(b, line_address(5, 40, b) + 16);
    end
    wait_ports_idle();
    tap.reset_by_tms();
    tap.shift_ir(tap.IR_MBIST);
    tap.shift_dr(64'h1, 26, captured);
    polls = 0;
    do begin
      read_register(REG_STATUS, status);
      polls++;
    end while (!status[STATUS_BIST_RUNNING] && polls < 200);
    if (!status[STATUS_BIST_RUNNING])
      fail("STATUS never showed the BIST running");
    do begin
      idle_cycles(500);
      read_register(REG_STATUS, status);
    end while (status[STATUS_BIST_RUNNING] && cycle < watchdog_cycles - 2000);
    expect_register(REG_STATUS, 32'h38, 32'h10, "STATUS after the BIST run");
    for (int b = 0; b < 4; b++) begin
      load(b, line_address(0, 7, b));
      load(b, line_address(0, 40, b) + 16);
    end
    for (int b = 0; b < 4; b++) begin
      load(b, line_address(3, 7, b));
      load(b, line_address(5, 40, b) + 16);
    end
    expect_reached("BIST clear of the line state");
    expect_reached("BIST compare of both ways' capture flops");
  endtask

  // LRU ORDER
  // Two Clean lines fill a set, and a load that hits the first makes the second the least recently
  // used, so the next miss in that set must replace the second. A load hit writes nothing in the
  // line state but the LRU bit, and no other check of the benches judges which Clean way a fill
  // replaces. A lost touch replaces the first line instead, which shows as a second fill of it.
  // The case is taken twice in each bank, in sets of different groups.
  function automatic int fills_of(logic [31:0] address);
    if (read_bursts.exists(line_index(address)))
      return read_bursts[line_index(address)];
    return 0;
  endfunction

  task automatic lru_case(input int bank, input int set);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] third;
    first = line_address(800, set, bank);
    second = line_address(801, set, bank);
    third = line_address(802, set, bank);
    load(bank, first);
    load(bank, second + 8);
    load(bank, first + 24);
    load(bank, third);
    load(bank, first + 32);
    load(bank, second + 40);
    if (fills_of(first) != 1 || fills_of(second) != 2)
      fail($sformatf("bank %0d set %0d: %0d fills of the line hit last and %0d of the other, 1 and 2 expected",
                     bank, set, fills_of(first), fills_of(second)));
    else
      passed("LRU order");
  endtask

  // A commit opens every set group's gate while the M stage still holds its last request. The set at
  // one place of each of the eight groups is left with its second line least recently used, and the
  // last request before the commit is a hit in way 1 of the set of the trigger group. An LRU write that
  // does not wait for its own touch then marks the first line least recently used in the set at that
  // place of every group, and the next miss there replaces it, which shows as a second fill of the
  // first line. The trigger group's own set is left out of the check.
  task automatic lru_commit_case(input int bank, input int place, input int trigger);
    logic [31:0] first [8];
    logic [31:0] second [8];
    logic [31:0] third [8];
    for (int g = 0; g < 8; g++) begin
      first[g] = line_address(810, 8 * g + place, bank);
      second[g] = line_address(811, 8 * g + place, bank);
      third[g] = line_address(812, 8 * g + place, bank);
      load(bank, first[g]);
      load(bank, second[g] + 8);
      load(bank, first[g] + 24);
    end
    load(bank, second[trigger] + 16);
    commit();
    for (int g = 0; g < 8; g++) begin
      if (g == trigger)
        continue;
      load(bank, third[g]);
      load(bank, first[g] + 32);
      load(bank, second[g] + 40);
      if (fills_of(first[g]) != 1 || fills_of(second[g]) != 2)
        fail($sformatf("bank %0d set %0d after a commit: %0d fills of the line hit last and %0d of the other, 1 and 2 expected",
                       bank, 8 * g + place, fills_of(first[g]), fills_of(second[g])));
      else
        passed("LRU order across a commit");
    end
  endtask

  task automatic test_lru_order();
    watchdog_cycles = 20000;
    for (int b = 0; b < 4; b++) begin
      lru_case(b, 9 + 8 * b);
      lru_case(b, 44 + 4 * b);
      lru_commit_case(b, 7, 0);
      lru_commit_case(b, 6, 7);
    end
  endtask

// Runs of the engine testbench, included into asyut_engine_tb.

  // RUN SELECTION
  initial begin
    string test;
    int seed;
    test = "readout_single";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    startup();
    $display("RUN %s seed %0d period %0.2f ns", test, seed, period_ns);
    read_pipelines();
    case (test)
      "readout_single": test_readout_single();
      "committed_refill": test_committed_refill();
      "refill_single": test_refill_single();
      "copy_outside": test_copy_outside();
      "clean_double": test_clean_double();
      "dirty_rollback": test_dirty_rollback();
      "miss_order": test_miss_order();
      "commit_after_error": test_commit_after_error();
      "commit_after_fill_error": test_commit_after_fill_error();
      "commit_after_eviction_error": test_commit_after_eviction_error();
      "bist_core_reset": test_bist_core_reset();
      "inject_rearm": test_inject_rearm();
      "bist_reset_handshake": test_bist_reset_handshake();
      "bist_tap_reset": test_bist_tap_reset();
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

  // The runs hold for any pipeline count, so the count is only read and reported.
  int pipelines;

  task automatic read_pipelines();
    logic [31:0] data;
    read_register(REG_CONFIG, data);
    pipelines = int'(data[2:0]);
    if (pipelines != 2 && pipelines != 4)
      fail($sformatf("CONFIG reports %0d pipelines", pipelines));
    $display("CONFIG %0d bank pipelines", pipelines);
  endtask

  // HELPERS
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

  task automatic queue_store(input int port, input logic [31:0] address);
    int id;
    issue(port, 1, address, random_word(), 8'hFF, 0, id);
  endtask

  task automatic queue_load(input int port, input logic [31:0] address);
    int id;
    issue(port, 0, address, 0, 0, 0, id);
  endtask

  task automatic load_failing(input int port, input logic [31:0] address);
    int id;
    issue(port, 0, address, 0, 0, 0, id);
    port_queue[port][port_queue[port].size() - 1].must_fail = 1;
    wait_answer(id);
  endtask

  task automatic clear_errors();
    write_register(REG_COUNTER_CLEAR, 32'h1);
    write_register(REG_ERROR_LOG, 32'h8000_0000);
  endtask

  task automatic arm(input int bank, input int way, input int first_bit, input int second_bit, input bit both);
    write_register(REG_INJECT, inject_word(INJECT_DATA, bank, way, first_bit, second_bit, both));
  endtask

  task automatic expect_injected(input string name);
    logic [31:0] data;
    read_register(REG_INJECT, data);
    if (data[0] !== 1'b0)
      fail($sformatf("%s: injection still armed", name));
  endtask

  task automatic expect_counts(input int corrected, input int uncorrectable, input string name);
    expect_register(REG_ECC_CORRECTED, 32'hFFFFFFFF, corrected, {name, ": ECC_CORRECTED"});
    expect_register(REG_ECC_UNCORRECTABLE, 32'hFFFFFFFF, uncorrectable, {name, ": ECC_UNCORRECTABLE"});
  endtask

  task automatic expect_flags(input bit error, input bit lost, input string name);
    idle_cycles(4);
    if (ckpt_error !== error || ckpt_lost !== lost)
      fail($sformatf("%s: ckpt_error %b and ckpt_lost %b, expected %b and %b", name, ckpt_error, ckpt_lost, error, lost));
    else
      passed("ckpt_error and ckpt_lost");
    expect_register(REG_STATUS, 32'h6, {29'd0, lost, error, 1'b0}, {name, ": STATUS"});
  endtask

  // SINGLE ERRORS IN DIRTY VICTIMS
  // Sets 0 to 31 of a bank each take a Clean line in way 0, and a full-word store into word s mod 8
  // of set s carries a flip of bit s in each half. After a commit, two stores to other lines of the
  // set evict the Dirty line, whose read-out must correct both halves on the way to memory. An
  // uncorrected half reaches memory as a word that was never committed, and a half taken for a
  // double error loses committed data.
  task automatic readout_sweep(input int bank);
    string name;
    name = $sformatf("single errors in Dirty victims of bank %0d", bank);
    for (int s = 0; s < 32; s++)
      queue_load(s % 4, line_address(900, s, bank));
    wait_ports_idle();
    clear_errors();

    for (int s = 0; s < 32; s++) begin
      arm(bank, 0, s, 32 + s, 1);
      store(bank, word_address(900, s, bank, s % 8), random_word());
      expect_injected($sformatf("%s, set %0d", name, s));
    end
    commit();

    for (int s = 0; s < 32; s++) begin
      queue_store(s % 4, word_address(901, s, bank, 1));
      queue_store(s % 4, word_address(902, s, bank, 2));
    end
    wait_ports_idle();
    wait_memory_quiet(4000);
    expect_counts(32, 0, name);
    expect_flags(0, 0, name);
    rollback();

    for (int s = 0; s < 32; s++)
      queue_load(s % 4, word_address(900, s, bank, s % 8));
    wait_ports_idle();
    passed(name);
  endtask

  task automatic test_readout_single();
    watchdog_cycles = 60000;
    for (int b = 0; b < 4; b++)
      readout_sweep(b);
  endtask

  // COMMIT OVER A DOUBLE ERROR IN A SPECULATIVE VICTIM
  // A Speculative line with a double error in one word is evicted into the victim buffer, which
  // raises ckpt_error, and a commit follows with AWREADY held low so that the entry stays in the
  // buffer. The held error must fail the commit, which frees the entry instead of turning it
  // Committed, so every word of the line loads its committed value from memory and the bad word
  // never reaches memory. rst_n ends the case.
  task automatic refill_case(input int bank, input int word);
    logic [31:0] line;
    int set;
    int bursts;
    int rollbacks;
    string name;
    name = $sformatf("commit over a victim's double error, bank %0d, word %0d", bank, word);
    set = 40 + word;
    line = line_address(910, set, bank);
    load(bank, line);
    arm(bank, 0, 3, 9, 1);
    store(bank, line + 32'(8 * word), random_word());
    expect_injected(name);
    store(bank, line_address(911, set, bank), random_word());
    store(bank, line_address(912, set, bank), random_word());
    expect_flags(1, 0, {name, ", after the eviction"});

    // failed commit
    bursts = write_burst_count;
    rollbacks = rollbacks_applied;
    hold_aw_ready = 1;
    commit_may_fail = 1;
    commit();
    commit_may_fail = 0;
    hold_aw_ready = 0;
    if (rollbacks_applied != rollbacks + 1)
      fail($sformatf("%s: ckpt_ack with ckpt_failed low, the commit completed over the victim's error", name));
    else
      passed("failed commits");
    wait_memory_quiet(2000);
    if (write_burst_count != bursts)
      fail($sformatf("%s: memory received %0d write bursts after the eviction", name, write_burst_count - bursts));
    expect_flags(0, 0, {name, ", after the failed commit"});
    expect_register(REG_COMMITS, 32'hFFFFFFFF, 0, {name, ": COMMITS"});
    expect_register(REG_ROLLBACKS, 32'hFFFFFFFF, 1, {name, ": ROLLBACKS"});

    // refill from memory
    for (int w = 0; w < 8; w++)
      queue_load(w % 4, line + 32'(8 * w));
    wait_ports_idle();
    expect_flags(0, 0, {name, ", after the refill"});
    reset_core(8);
    idle_cycles(4);
    passed(name);
  endtask

  task automatic test_committed_refill();
    watchdog_cycles = 40000;
    for (int b = 0; b < 4; b++)
      for (int w = 0; w < 8; w++)
        refill_case(b, w);
  endtask

  // SINGLE ERRORS IN LINES REFILLED FROM THE VICTIM BUFFER
  // Line L sits Speculative in way 0 of a set beside a Speculative line X in way 1. A full-word
  // store into one word of L carries one flipped bit, a load of X makes L the least recently used
  // way, and a load of a third line Y evicts L into the victim buffer. A Speculative entry does not
  // drain before a commit, so it stays there until the load of the flipped word refills L from it.
  // The refill takes the Clean way of Y, so L returns to way 0 and the buffer is empty again.
  task automatic refill_single_case(input int bank, input int flip, input bit value, output bit good);
    logic [31:0] line;
    logic [31:0] address;
    logic [63:0] data;
    int set;
    int word;
    int port;
    int bursts;
    int id;
    string name;
    set = 48 + (2 * flip + value) % 8;
    word = (flip + 5 * value + bank) % 8;
    port = (flip + bank) % 4;
    line = line_address(980, set, bank);
    address = line + 32'(8 * word);
    name = $sformatf("single error refilled from the victim buffer, bank %0d, bit %0d, stored value %0d, set %0d, word %0d",
                     bank, flip, value, set, word);
    data = random_word();
    data[flip] = value;
    arm(bank, 0, flip, 0, 0);
    store(port, address, data);
    expect_injected(name);
    load(port, line_address(981, set, bank));
    load(port, line_address(982, set, bank) + 8);

    // refill of the flipped word
    bursts = read_burst_count;
    issue(port, 0, address, 0, 0, 0, id);
    wait_answer(id);
    good = 1;
    if (answer_status[id] !== 2'd0 || answer_data[id] !== data) begin
      fail($sformatf("%s: the load returned %h with status %b, stored value %h with status OK", name,
                     answer_data[id], answer_status[id], data));
      good = 0;
    end
    if (read_burst_count != bursts) begin
      fail($sformatf("%s: the load read the line from memory, not from the victim buffer", name));
      good = 0;
    end
    if (ckpt_error !== 1'b0 || ckpt_lost !== 1'b0) begin
      fail($sformatf("%s: ckpt_error %b and ckpt_lost %b after the refill", name, ckpt_error, ckpt_lost));
      good = 0;
    end
  endtask

  task automatic refill_single_bank(input int bank);
    string name;
    longint start;
    int good_count;
    bit good;
    name = $sformatf("single errors refilled from the victim buffer, bank %0d", bank);
    start = cycle;
    for (int s = 48; s < 56; s++)
      queue_load(s % 4, line_address(980, s, bank));
    wait_ports_idle();
    for (int s = 48; s < 56; s++)
      queue_store(s % 4, line_address(981, s, bank));
    wait_ports_idle();
    clear_errors();

    good_count = 0;
    for (int b = 0; b < 64; b++)
      for (int v = 0; v < 2; v++) begin
        refill_single_case(bank, b, v, good);
        good_count += good;
      end
    expect_counts(128, 0, name);
    expect_flags(0, 0, name);
    $display("CASE refill_single, bank %0d: %0d of 128 flipped words loaded their stored value from the victim buffer, edges %0d to %0d",
             bank, good_count, start, cycle);
    rollback();
    passed(name);
  endtask

  task automatic test_refill_single();
    watchdog_cycles = 100000;
    for (int b = 0; b < 4; b++)
      refill_single_bank(b);
  endtask

  // COPIES OUTSIDE THE BANKS
  // Eight sets of a bank each hold a Dirty line X in way 0. A store to a line A of the set whose
  // tag differs from that of X in one bit, a load of X and a store to a third line evict A into
  // the victim buffer, so that the eight victims take entries 0 to 7 in order. Entry e differs from
  // its X in tag bit (e + 4 bank + 4) mod 18, so the four banks together cover every tag bit. A
  // store to each X must then copy it to the writeback buffer at once, since no buffer holds it.
  // After a rollback frees the entries, each A is stored, committed and stored again, and that copy
  // must not wait for the free entry that held A before.
  function automatic int alias_bit(int bank, int entry);
    return (entry + 4 * bank + 4) % 18;
  endfunction

  task automatic copy_round(input int bank);
    logic [31:0] x [8];
    logic [31:0] a [8];
    logic [31:0] b [8];
    for (int e = 0; e < 8; e++) begin
      x[e] = line_address(0, 8 + e, bank);
      a[e] = line_address(1 << alias_bit(bank, e), 8 + e, bank);
      b[e] = line_address(18'h2AAAA, 8 + e, bank);
    end

    // Dirty lines
    for (int e = 0; e < 8; e++)
      queue_store(e % 4, x[e] + 32'(8 * (e % 8)));
    wait_ports_idle();
    commit();

    // victims in entry order
    for (int e = 0; e < 8; e++) begin
      store(bank, a[e] + 8, random_word());
      load(bank, x[e]);
      store(bank, b[e] + 16, random_word());
    end

    // copies beside the aliases
    for (int e = 0; e < 8; e++)
      queue_store(e % 4, x[e] + 24);
    wait_ports_idle();
    rollback();

    // copies beside the freed entries
    for (int e = 0; e < 8; e++)
      queue_store(e % 4, a[e] + 32);
    wait_ports_idle();
    commit();
    for (int e = 0; e < 8; e++)
      queue_store(e % 4, a[e] + 40);
    wait_ports_idle();
    commit();
    for (int e = 0; e < 8; e++) begin
      queue_load(e % 4, x[e] + 32'(8 * (e % 8)));
      queue_load(e % 4, a[e] + 40);
    end
    wait_ports_idle();
    passed($sformatf("copies outside bank %0d", bank));
  endtask

  task automatic test_copy_outside();
    watchdog_cycles = 40000;
    for (int b = 0; b < 4; b++)
      copy_round(b);
    wait_memory_quiet(4000);
  endtask

  // DOUBLE ERRORS IN CLEAN LINES
  // In every set of a bank a double flip is injected into word 0 of a fill, first in way 0 of an
  // empty set and then in way 1 beside the refetched line. The load that caused the fill must be
  // answered Uncorrectable and must invalidate the way, so a second load of the word refetches the
  // line and is answered OK. A mark that misses one way of one set shows as a second Uncorrectable
  // answer.
  task automatic clean_double_way(input int bank, input int way);
    for (int s = 0; s < 64; s++) begin
      arm(bank, way, 5, 17, 1);
      load_failing(bank, line_address(920 + way, s, bank));
    end
    for (int s = 0; s < 64; s++)
      queue_load(s % 4, line_address(920 + way, s, bank));
    wait_ports_idle();
  endtask

  task automatic test_clean_double();
    string name;
    watchdog_cycles = 80000;
    for (int b = 0; b < 4; b++) begin
      name = $sformatf("double errors in Clean lines of bank %0d", b);
      clear_errors();
      clean_double_way(b, 0);
      clean_double_way(b, 1);
      expect_counts(0, 128, name);
      expect_flags(1, 0, name);
      rollback();
      expect_flags(0, 0, {name, ", after the rollback"});
      passed(name);
    end
  endtask

  // DIRTY LINES ACROSS A ROLLBACK
  // Both ways of every set of every bank take a stored line, and a commit makes them all Dirty.
  // Loads then touch every set, which opens every set group's gate, and a rollback follows. A
  // rollback drops only Speculative lines, so every stored word must still load its committed value.
  task automatic test_dirty_rollback();
    watchdog_cycles = 40000;
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 64; s++) begin
        queue_store(b, word_address(930, s, b, s % 8));
        queue_store(b, word_address(931, s, b, (s + 1) % 8));
      end
    wait_ports_idle();
    commit();

    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 64; s++) begin
        queue_load(b, word_address(930, s, b, 7));
        queue_load(b, word_address(931, s, b, 7));
      end
    wait_ports_idle();
    rollback();

    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 64; s++) begin
        queue_load(b, word_address(930, s, b, s % 8));
        queue_load(b, word_address(931, s, b, (s + 1) % 8));
      end
    wait_ports_idle();
    wait_memory_quiet(4000);
  endtask

  // MISS ORDER OF ONE PORT
  // A load of port 1 holds the engine of a bank on a slow fill while port 0 queues misses of three
  // lines A, B and C of one empty set behind it, which fills the port's share of the miss queue.
  // The engine must then serve them in port 0's order. A and B take the two ways, and C must replace
  // A, the least recently used, so a later load of A fills it again and one of B hits. Served in
  // another order, a different line is replaced, which shows in the fill counts of the AXI memory.
  function automatic int fills_of(logic [31:0] address);
    if (read_bursts.exists(line_index(address)))
      return read_bursts[line_index(address)];
    return 0;
  endfunction

  task automatic order_case(input int bank);
    logic [31:0] lines [3];
    int id;
    for (int k = 0; k < 3; k++)
      lines[k] = line_address(941 + k, 20 + bank, bank);
    read_latency_min = 60;
    read_latency_max = 60;
    issue(1, 0, line_address(940, 30 + bank, bank), 0, 0, 0, id);
    wait_accepted(id);
    for (int k = 0; k < 3; k++)
      issue(0, 0, lines[k] + 32'(8 * k), 0, 0, 0, id);
    wait_ports_idle();
    read_latency_min = 6;
    read_latency_max = 6;
    load(0, lines[1] + 8);
    load(0, lines[0] + 8);
    if (fills_of(lines[0]) != 2 || fills_of(lines[1]) != 1 || fills_of(lines[2]) != 1)
      fail($sformatf("bank %0d: fills of A, B and C are %0d, %0d and %0d, 2, 1 and 1 expected", bank,
                     fills_of(lines[0]), fills_of(lines[1]), fills_of(lines[2])));
    else
      passed("miss order of one port");
  endtask

  task automatic test_miss_order();
    watchdog_cycles = 20000;
    for (int b = 0; b < 4; b++)
      order_case(b);
  endtask

  // COMMIT AT A GIVEN EDGE AFTER AN ERROR
  // ckpt_error and ckpt_ack come from registers, so their values at a falling edge are those that
  // the next rising edge samples. The request is driven at a falling edge too, and the pin delay
  // still places it before the next rising edge, which is the first to sample it.
  longint error_edge;                           // first edge that samples ckpt_error high
  longint request_edge;                         // first edge that samples ckpt_req high
  longint ack_edge;                             // first edge that samples ckpt_ack high

  task automatic commit_after_error(input int delay, output bit failed);
    longint limit;
    limit = cycle + ANSWER_LIMIT;
    @(negedge clk);
    while (ckpt_error !== 1'b1) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("ckpt_error never rose");
        finish_run();
      end
    end
    error_edge = cycle + 1;
    repeat (delay)
      @(negedge clk);

    commit_may_fail = 1;
    ckpt_rollback <= 0;
    ckpt_req <= 1;
    request_edge = cycle + 1;
    limit = cycle + ANSWER_LIMIT;
    do begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("ckpt_ack never rose");
        finish_run();
      end
    end while (ckpt_ack !== 1'b1);
    ack_edge = cycle + 1;
    failed = ckpt_failed === 1'b1;
    if (op_start != request_edge)
      fail($sformatf("ckpt_req first sampled at edge %0d, edge %0d intended", op_start, request_edge));

    ckpt_req <= 0;
    do begin
      @(negedge clk);
      if (cycle > limit) begin
        fail("ckpt_ack never fell");
        finish_run();
      end
    end while (ckpt_ack !== 1'b0);
    @(negedge clk);
    commit_may_fail = 0;
  endtask

  // Judges the commit that met the error: it must have been answered as a rollback, which clears
  // ckpt_error, loses nothing and counts in ROLLBACKS alone.
  task automatic expect_failed_commit(input bit failed, input string name);
    if (!failed)
      fail($sformatf("%s: ckpt_ack at edge %0d with ckpt_failed low, the commit completed over the error", name, ack_edge));
    else
      passed("failed commits");
    expect_flags(0, 0, {name, ", after the failed commit"});
    expect_register(REG_COMMITS, 32'hFFFFFFFF, 0, {name, ": COMMITS"});
    expect_register(REG_ROLLBACKS, 32'hFFFFFFFF, 1, {name, ": ROLLBACKS"});
  endtask

  task automatic expect_quiet_flags(input string name);
    if (ckpt_error !== 1'b0 || ckpt_lost !== 1'b0)
      fail($sformatf("%s: ckpt_error %b and ckpt_lost %b before the case", name, ckpt_error, ckpt_lost));
  endtask

  task automatic end_case(input string name);
    wait_ports_idle();
    wait_memory_quiet(4000);
    reset_core(8);
    idle_cycles(4);
    passed(name);
  endtask

  // COMMIT AFTER A LOAD FINDS AN UNCORRECTABLE ERROR
  // A word of a Dirty line in way 0 takes a full-word store with a double flip, which makes the line
  // Speculative. Port 0 then loads the word, which is answered Uncorrectable as ckpt_error rises, and
  // a commit is first sampled at the edge that first samples ckpt_error high, or up to 7 edges later.
  // The commit must fail and roll the word back to its committed value.
  task automatic load_error_case(input int bank, input int delay);
    logic [31:0] address;
    logic [63:0] committed;
    string name;
    bit failed;
    int id;
    name = $sformatf("commit %0d edges after a load error, bank %0d", delay, bank);
    address = word_address(950 + delay, 10 + delay, bank, delay);
    committed = random_word();
    store(1, address, committed);
    commit();
    clear_errors();
    arm(bank, 0, 4, 9, 1);
    store(1, address, random_word());
    expect_injected(name);
    expect_quiet_flags(name);

    issue(0, 0, address, 0, 0, 0, id);
    port_queue[0][port_queue[0].size() - 1].must_fail = 1;
    commit_after_error(delay, failed);
    wait_answer(id);
    $display("CASE %s: load accepted at edge %0d and answered at edge %0d, ckpt_error first sampled at edge %0d, ckpt_req at edge %0d, ckpt_ack at edge %0d with ckpt_failed %b",
             name, accept_cycle[id], answer_cycle[id], error_edge, request_edge, ack_edge, failed);
    if (error_edge != answer_cycle[id])
      fail($sformatf("%s: ckpt_error first sampled at edge %0d, the load answered at edge %0d", name, error_edge, answer_cycle[id]));
    expect_failed_commit(failed, name);

    load(2, address);
    if (answer_data[next_id - 1] !== committed)
      fail($sformatf("%s: the word loads %h after the failed commit, committed value %h", name, answer_data[next_id - 1], committed));
    end_case(name);
  endtask

  task automatic test_commit_after_error();
    watchdog_cycles = 60000;
    for (int b = 0; b < 4; b++)
      for (int d = 0; d < 8; d++)
        load_error_case(b, d);
  endtask

  // COMMIT AFTER A FILL OR AN EVICTION FINDS AN UNCORRECTABLE ERROR
  // Tag case: line L is Speculative in way 0, and INJECT flips bits 3 and 17 of the tag word at the
  // fill of way 1 by another port's load of the set. The fill's request then finds L's tag bad,
  // invalidates way 0 and raises ckpt_error. Eviction case: a Speculative line L with a double flip
  // in one word is evicted by another port's load of its set, and the read-out raises ckpt_error.
  // In both the commit is first sampled at the edge that first samples ckpt_error high, or up to 7
  // edges later. It must fail, L must load its values from before the epoch, and memory must never
  // receive the flipped word, which the reference model's memory check judges.
  task automatic tag_error_case(input int bank, input int delay);
    logic [31:0] line;
    logic [31:0] other;
    int set;
    string name;
    bit failed;
    int id;
    name = $sformatf("commit %0d edges after a tag error at a fill, bank %0d", delay, bank);
    set = 20 + delay;
    line = line_address(960, set, bank);
    other = line_address(961, set, bank);
    clear_errors();
    store(1, line + 32'(8 * delay), random_word());
    write_register(REG_INJECT, inject_word(INJECT_TAG, bank, 0, 3, 17, 1));
    expect_quiet_flags(name);

    issue(2, 0, other, 0, 0, 0, id);
    commit_after_error(delay, failed);
    wait_answer(id);
    expect_injected(name);
    $display("CASE %s: load of the set accepted at edge %0d and answered at edge %0d, ckpt_error first sampled at edge %0d, ckpt_req at edge %0d, ckpt_ack at edge %0d with ckpt_failed %b",
             name, accept_cycle[id], answer_cycle[id], error_edge, request_edge, ack_edge, failed);
    expect_failed_commit(failed, name);

    load(3, line + 32'(8 * delay));
    if (answer_data[next_id - 1] !== memory_read(word_index(line + 32'(8 * delay))))
      fail($sformatf("%s: L loads %h after the failed commit, memory holds %h", name, answer_data[next_id - 1],
                     memory_read(word_index(line + 32'(8 * delay)))));
    end_case(name);
  endtask

  task automatic victim_error_case(input int bank, input int delay);
    logic [31:0] line;
    int set;
    int word;
    int bursts;
    string name;
    bit failed;
    int id;
    name = $sformatf("commit %0d edges after an eviction error, bank %0d", delay, bank);
    set = 30 + delay;
    word = (delay + bank) % 8;
    line = line_address(970, set, bank);
    load(bank, line);
    clear_errors();
    arm(bank, 0, 3, 9, 1);
    store(bank, line + 32'(8 * word), random_word());
    expect_injected(name);
    store(bank, line_address(971, set, bank) + 8, random_word());
    expect_quiet_flags(name);

    // No line of the set is Dirty, so a failed commit leaves memory nothing to write.
    bursts = write_burst_count;
    issue((bank + 1) % 4, 0, line_address(972, set, bank), 0, 0, 0, id);
    commit_after_error(delay, failed);
    wait_answer(id);
    $display("CASE %s: evicting load accepted at edge %0d and answered at edge %0d, ckpt_error first sampled at edge %0d, ckpt_req at edge %0d, ckpt_ack at edge %0d with ckpt_failed %b",
             name, accept_cycle[id], answer_cycle[id], error_edge, request_edge, ack_edge, failed);
    wait_memory_quiet(4000);
    if (write_burst_count != bursts)
      fail($sformatf("%s: memory received %0d write bursts after the eviction", name, write_burst_count - bursts));
    expect_failed_commit(failed, name);

    for (int w = 0; w < 8; w++)
      queue_load(w % 4, line + 32'(8 * w));
    wait_ports_idle();
    end_case(name);
  endtask

  task automatic test_commit_after_fill_error();
    watchdog_cycles = 40000;
    for (int b = 0; b < 4; b++)
      for (int d = 0; d < 8; d++)
        tag_error_case(b, d);
  endtask

  task automatic test_commit_after_eviction_error();
    watchdog_cycles = 40000;
    for (int b = 0; b < 4; b++)
      for (int d = 0; d < 8; d++)
        victim_error_case(b, d);
  endtask

  // BIST RESULT ACROSS A CORE RESET
  // rst_n clears the BIST engine but not the TAP, so the result captured before a core reset must
  // still read back after it: after one passed run, after two, and after a refused start. After an
  // odd number of runs rst_n returns the engine's done toggle to 0, and the TAP must not take that
  // change as a result.
  localparam logic [25:0] MBIST_PASSED_VALUE = 26'h000000C;
  localparam logic [25:0] MBIST_REFUSED_VALUE = 26'h0000014;

  task automatic bist_start();
    logic [63:0] captured;
    tap.shift_ir(tap.IR_MBIST);
    tap.shift_dr(64'h1, 26, captured);
  endtask

  task automatic bist_capture(output logic [25:0] result);
    logic [63:0] captured;
    tap.shift_ir(tap.IR_MBIST);
    tap.shift_dr(64'h0, 26, captured);
    result = captured[25:0];
  endtask

  task automatic bist_run(input logic [25:0] expected, input string name);
    logic [25:0] result;
    int polls;
    bist_start();
    tap.idle(20);
    polls = 0;
    do begin
      bist_capture(result);
      polls++;
      if (polls > 400) begin
        fail($sformatf("%s: BIST never reported done", name));
        finish_run();
      end
    end while (!(result[2] && !result[1]));
    if (result !== expected)
      fail($sformatf("%s: MBIST reads %h at the end of the run, expected %h", name, result, expected));
    else
      passed("BIST results");
  endtask

  task automatic expect_bist_after_reset(input logic [25:0] expected, input string name);
    logic [25:0] result;
    longint reset_edge;
    reset_edge = cycle + 1;
    reset_core(4);
    idle_cycles(400);
    bist_capture(result);
    $display("CASE %s: rst_n low from edge %0d for 4 cycles, MBIST captured %h by edge %0d", name, reset_edge, result, cycle);
    if (result !== expected)
      fail($sformatf("%s: MBIST reads %h after rst_n alone, expected %h", name, result, expected));
    else
      passed("BIST results");
  endtask

  task automatic test_bist_core_reset();
    watchdog_cycles = 400000;
    tap.reset_by_tms();

    bist_run(MBIST_PASSED_VALUE, "one passed run");
    expect_bist_after_reset(MBIST_PASSED_VALUE, "one passed run");

    bist_run(MBIST_PASSED_VALUE, "first of two runs");
    bist_run(MBIST_PASSED_VALUE, "second of two runs");
    expect_bist_after_reset(MBIST_PASSED_VALUE, "two passed runs");

    store(0, line_address(980, 5, 1), random_word());
    commit();
    bist_run(MBIST_REFUSED_VALUE, "start with a Dirty line");
    expect_bist_after_reset(MBIST_REFUSED_VALUE, "refused start");

    bist_run(MBIST_PASSED_VALUE, "run after the core resets");
  endtask

  // INJECTION ARMED AGAIN AFTER A DISARM AT THE FLIP
  // Injection is one-shot, so the word that an arming flips must not depend on how the arming before
  // it ended. A prelude arms INJECT for one bit of way 0's data macro and lets a store into the
  // target meet an INJECT write that disarms, at an offset swept so that at one offset the disarm
  // falls on the edge of the flip. Either outcome of the prelude is allowed. INJECT is then armed
  // again against a stream of full-word stores into Speculative lines of way 0, at an offset swept
  // too, and exactly one word of the stream must load corrected, the same word after every prelude
  // as after none. The offsets of both sweeps suit this RTL's timing, but no check asserts an edge.
  localparam int PRELUDE_OFFSETS = 12;
  localparam int STREAM_OFFSETS = 4;
  localparam int STREAM_WORDS = 16;
  localparam int PRELUDE_LEAD = 4;              // edges before the disarm write starts
  localparam int STREAM_LEAD = 6;               // edges before the arming write starts

  longint inject_edge;                          // edge that samples the last INJECT address handshake

  // A falling edge with cfg_clk low comes just before a cfg_clk rising edge, so the handshake seen
  // there is the one that edge samples.
  always @(negedge clk)
    if (cfg_clk === 1'b0 && pin_s_axil_awvalid && s_axil_awready === 1'b1 && pin_s_axil_awaddr == REG_INJECT)
      inject_edge = cycle + 1;

  function automatic logic [31:0] rearm_word(int bank);
    return inject_word(INJECT_DATA, bank, 0, 21, 0, 0);
  endfunction

  function automatic logic [31:0] prelude_address(int bank);
    return word_address(990, 43, bank, 0);
  endfunction

  function automatic logic [31:0] stream_address(int bank, int position);
    return word_address(991 + position / 8, 44 + position / 8, bank, position % 8);
  endfunction

  // Both the store and the disarm write are timed from one cfg_clk rising edge, so that the offset
  // between them is the same in every bank.
  task automatic rearm_prelude(input int bank, input int offset, output bit flipped);
    logic [31:0] count;
    int id;
    write_register(REG_COUNTER_CLEAR, 32'h1);
    write_register(REG_INJECT, rearm_word(bank));

    // disarm against one store
    @(posedge cfg_clk);
    fork
      begin
        repeat (PRELUDE_LEAD)
          @(posedge clk);
        write_register(REG_INJECT, rearm_word(bank) & ~32'h1);
      end
      begin
        repeat (offset)
          @(posedge clk);
        @(negedge clk);
        issue((bank + 1) % 4, 1, prelude_address(bank), random_word(), 8'hFF, 0, id);
      end
    join
    wait_ports_idle();

    // outcome
    load((bank + 2) % 4, prelude_address(bank));
    read_register(REG_ECC_CORRECTED, count);
    if (count > 1)
      fail($sformatf("bank %0d, prelude at offset %0d: ECC_CORRECTED reads %0d after one load", bank, offset, count));
    flipped = count == 1;
  endtask

  // The stream is timed from a cfg_clk rising edge as in the prelude. Its acceptance edges, counted
  // from the edge that samples the arming write's address, are returned so that a difference in the
  // flipped word can't come from a difference in timing.
  task automatic rearm_stream(input int bank, input int delay, input string name, output int position, output string timing);
    int ids[STREAM_WORDS];
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] error_log;
    logic [31:0] address;
    clear_errors();

    // arm against the stream
    inject_edge = -1;
    @(posedge cfg_clk);
    fork
      begin
        repeat (STREAM_LEAD)
          @(posedge clk);
        write_register(REG_INJECT, rearm_word(bank));
      end
      begin
        repeat (delay)
          @(posedge clk);
        @(negedge clk);
        for (int k = 0; k < STREAM_WORDS; k++)
          issue(bank, 1, stream_address(bank, k), random_word(), 8'hFF, 0, ids[k]);
      end
    join
    wait_ports_idle();
    if (inject_edge < 0)
      fail($sformatf("%s: the address handshake of the arming write was not seen", name));
    timing = "";
    for (int k = 0; k < STREAM_WORDS; k++)
      timing = {timing, $sformatf(" %0d", accept_cycle[ids[k]] - inject_edge)};
    expect_injected(name);

    // flipped word
    for (int k = 0; k < STREAM_WORDS; k++)
      queue_load(bank, stream_address(bank, k));
    wait_ports_idle();
    read_register(REG_ECC_CORRECTED, corrected);
    read_register(REG_ECC_UNCORRECTABLE, uncorrectable);
    read_register(REG_ERROR_LOG, error_log);
    read_register(REG_ERROR_ADDR, address);
    position = -1;
    if (corrected != 1 || uncorrectable != 0) begin
      fail($sformatf("%s: ECC_CORRECTED reads %0d and ECC_UNCORRECTABLE %0d after the loads of the stream, 1 and 0 expected",
                     name, corrected, uncorrectable));
      return;
    end
    for (int k = 0; k < STREAM_WORDS; k++)
      if (address == stream_address(bank, k))
        position = k;
    if (position < 0 || error_log[31] !== 1'b1 || error_log[30] !== 1'b0 || error_log[28:27] != 2'(bank) || error_log[26] !== 1'b0
        || error_log[5:0] != 6'(44 + position / 8))
      fail($sformatf("%s: ERROR_LOG reads %h and ERROR_ADDR %h, no word of the stream in way 0", name, error_log, address));
  endtask

  task automatic rearm_sweep(input int bank, input int delay);
    string name;
    string outcomes;
    string positions;
    string timing;
    string reference_timing;
    int reference;
    int position;
    bit flipped;
    int flips;

    // reference without a prelude
    name = $sformatf("arming after no prelude, bank %0d, stream delay %0d", bank, delay);
    rearm_stream(bank, delay, name, reference, reference_timing);
    outcomes = "";
    positions = "";
    flips = 0;

    // preludes
    for (int q = 0; q < PRELUDE_OFFSETS; q++) begin
      name = $sformatf("arming after a prelude at offset %0d, bank %0d, stream delay %0d", q, bank, delay);
      rearm_prelude(bank, q, flipped);
      flips += flipped;
      outcomes = {outcomes, choose(flipped, "F", "-")};
      rearm_stream(bank, delay, name, position, timing);
      positions = {positions, $sformatf(" %0d", position)};
      if (timing != reference_timing)
        fail($sformatf("%s: stream accepted at edges%s from the arming write, after no prelude at%s", name, timing, reference_timing));
      else if (position != reference)
        fail($sformatf("%s: word %0d of the stream flipped, word %0d after no prelude", name, position, reference));
      else
        passed("rearmed injections");
    end
    $display("CASE rearm, bank %0d, stream delay %0d: word %0d flipped after no prelude, prelude flips %s, words flipped after them%s, stream accepted at edges%s",
             bank, delay, reference, outcomes, positions, reference_timing);
    if (flips == 0 || flips == PRELUDE_OFFSETS)
      fail($sformatf("bank %0d, stream delay %0d: the prelude store was %s flipped, so no offset met the disarm", bank, delay,
                     choose(flips == 0, "never", "always")));
  endtask

  task automatic test_inject_rearm();
    watchdog_cycles = 60000;
    for (int b = 0; b < 4; b++) begin

      // Speculative lines in way 0
      store((b + 1) % 4, prelude_address(b), random_word());
      for (int k = 0; k < STREAM_WORDS; k += 8)
        store(b, stream_address(b, k), random_word());
      for (int d = 0; d < STREAM_OFFSETS; d++)
        rearm_sweep(b, d);
      rollback();
      passed($sformatf("rearmed injections in bank %0d", b));
    end
  endtask

  // BIST HANDSHAKE ACROSS A CORE RESET
  // With jtag_tck at 80 ns one TAP cycle spans ten clk cycles, so a core reset of the minimum
  // length can come and go between two samples of the handshake by the TAP. Every case starts from
  // rst_n and jtag_trst_n together and one passing run, so that exactly one request has been
  // answered since reset. It then requests a run and holds rst_n low for 4 cycles: in part A at ten
  // successive edges during the run, in part B at the ten edges of the TAP cycle after the
  // Update-DR, and in part C at each edge from 4 before to 12 after the ports reopen at the end of
  // the run. MBIST must then read done within a bounded time, and the next request must start a run
  // that passes.
  localparam logic [25:0] MBIST_ABANDONED_VALUE = 26'h0000004;
  localparam realtime HANDSHAKE_TCK_PERIOD = 80.0;
  localparam int TCK_PHASES = 10;               // clk cycles in one jtag_tck cycle
  localparam int ABANDON_BASE = 100;            // edges from the close of the ports to part A's first rst_n
  localparam int END_BEFORE = 4;
  localparam int END_AFTER = 12;
  localparam int START_LIMIT = 200;             // edges from the request to the close of the ports
  localparam int DONE_LIMIT = 4000;             // edges from the release of rst_n to a result
  localparam int RUN_MARGIN = 4000;             // edges beyond the length of the passing run

  longint ports_closed_edge;                    // last edge that samples every port closed, after one that did not
  longint ports_opened_edge;                    // last edge that samples every port open, after one that did not
  longint reset_edge;                           // last edge that first samples rst_n low
  realtime reset_fall_time;
  realtime reset_tck_offset;                    // from the last rising edge of jtag_tck to the fall of rst_n
  realtime tck_rise_time;
  logic [3:0] ready_sampled;
  logic reset_sampled;

  // PORT AND RESET MONITOR
  always @(posedge jtag_tck)
    tck_rise_time = $realtime;

  always @(negedge rst_n) begin
    reset_fall_time = $realtime;
    reset_tck_offset = $realtime - tck_rise_time;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b1 && reset_sampled === 1'b1) begin
      if (core_req_ready === 4'h0 && ready_sampled !== 4'h0)
        ports_closed_edge = cycle + 1;
      if (core_req_ready === 4'hF && ready_sampled !== 4'hF)
        ports_opened_edge = cycle + 1;
    end
    if (rst_n === 1'b0 && reset_sampled === 1'b1)
      reset_edge = cycle + 1;
    ready_sampled = core_req_ready;
    reset_sampled = rst_n;
  end

  // HANDSHAKE HELPERS
  task automatic reset_core_and_tap();
    jtag_trst_n = 0;
    reset_core(8);
    repeat (3)
      @(posedge jtag_tck);
    @(negedge jtag_tck);
    jtag_trst_n = 1;
    tap.reset_by_tms();
  endtask

  // The passing run also gives the length of a run, from the close of the ports to their reopening.
  task automatic handshake_prelude(input string name, output longint run_edges, output bit ready);
    reset_core_and_tap();
    ports_closed_edge = -1;
    ports_opened_edge = -1;
    bist_run(MBIST_PASSED_VALUE, {name, ", passing run before the case"});
    run_edges = ports_opened_edge - ports_closed_edge;
    ready = ports_closed_edge >= 0 && ports_opened_edge > ports_closed_edge;
    if (!ready)
      fail($sformatf("%s: the passing run before the case closed the ports at edge %0d and reopened them at edge %0d",
                     name, ports_closed_edge, ports_opened_edge));
  endtask

  task automatic request_run(input string name, output bit started);
    longint limit;
    if (core_req_ready !== 4'hF)
      fail($sformatf("%s: core_req_ready %b before the request, every port open expected", name, core_req_ready));
    ports_closed_edge = -1;
    ports_opened_edge = -1;
    bist_start();
    limit = cycle + START_LIMIT;
    while (ports_closed_edge < 0 && cycle < limit)
      @(negedge clk);
    started = ports_closed_edge >= 0;
    if (!started)
      fail($sformatf("%s: the ports did not close within %0d edges of the request", name, START_LIMIT));
  endtask

  task automatic await_result(input string name, input longint limit, output logic [25:0] result, output bit done);
    do
      bist_capture(result);
    while (!(result[2] && !result[1]) && cycle < limit);
    done = result[2] && !result[1];
    if (!done)
      fail($sformatf("%s: MBIST still reads %h at edge %0d, done expected", name, result, cycle));
  endtask

  // Called between clk edges. rst_n falls 0.3 of a period after the edge before the one given.
  task automatic reset_at_edge(input longint low_edge, input string name);
    while (cycle < low_edge - 2)
      @(negedge clk);
    reset_core(4);
    if (reset_edge != low_edge)
      fail($sformatf("%s: rst_n first sampled low at edge %0d, edge %0d intended", name, reset_edge, low_edge));
  endtask

  // Judges the result after rst_n and the run that the next request starts.
  task automatic judge_after_reset(input string name, input bit either, input longint run_edges, output string report);
    logic [25:0] result;
    logic [25:0] next_result;
    longint release_edge;
    longint done_edge;
    longint closed;
    bit done;
    bit started;
    release_edge = cycle + 1;
    await_result({name, ", after rst_n"}, release_edge + DONE_LIMIT, result, done);
    done_edge = cycle;
    if (!done)
      report = $sformatf("MBIST %h at edge %0d, not done", result, done_edge);
    else if (result !== MBIST_ABANDONED_VALUE && !(either && result === MBIST_PASSED_VALUE)) begin
      fail($sformatf("%s: MBIST reads %h after rst_n, expected %s", name, result,
                     choose(either, "000000c or 0000004", "0000004")));
      report = $sformatf("MBIST %h by edge %0d", result, done_edge);
    end else begin
      passed("BIST results after a core reset");
      report = $sformatf("MBIST %h by edge %0d", result, done_edge);
    end

    // next run
    request_run({name, ", next request"}, started);
    if (!started) begin
      report = {report, ", the next request closed no port"};
      return;
    end
    closed = ports_closed_edge;
    await_result({name, ", next run"}, closed + run_edges + RUN_MARGIN, next_result, done);
    if (done && next_result !== MBIST_PASSED_VALUE)
      fail($sformatf("%s: the next run ended with MBIST %h, expected 000000c", name, next_result));
    else if (done)
      passed("BIST runs after a core reset");
    report = {report, $sformatf(", next run closed the ports at edge %0d and read %h by edge %0d", closed, next_result, cycle)};
  endtask

  function automatic void sweep_summary(string part, int cases, int failures, string failed);
    $display("CASE part %s: %0d of %0d cases failed%s", part, failures, cases, choose(failures != 0, {", at", failed}, ""));
  endfunction

  // PART A, RESET DURING A RUN
  task automatic abandon_case(input int k, output bit clean);
    string name;
    string report;
    longint run_edges;
    longint closed;
    bit ready;
    bit started;
    int errors;
    errors = error_count;
    name = $sformatf("part A, k %0d", k);
    handshake_prelude(name, run_edges, ready);
    if (ready) begin
      request_run(name, started);
      if (started) begin
        closed = ports_closed_edge;
        reset_at_edge(closed + ABANDON_BASE + k, name);
        if (ports_opened_edge >= 0)
          fail($sformatf("%s: the ports reopened at edge %0d, before rst_n", name, ports_opened_edge));
        judge_after_reset(name, 0, run_edges, report);
        $display("CASE %s: ports closed at edge %0d, rst_n low from edge %0d for 4 cycles, %0.1f ns after a jtag_tck rising edge, %s",
                 name, closed, reset_edge, reset_tck_offset, report);
      end
    end
    clean = error_count == errors;
  endtask

  // PART B, RESET ONE TAP CYCLE AFTER THE REQUEST
  // bist_start returns at the rising edge of jtag_tck that leaves Update-DR, and rst_n falls in the
  // TAP cycle that begins one period later.
  task automatic update_case(input int j, output bit clean);
    string name;
    string report;
    string seen;
    longint run_edges;
    realtime update_time;
    bit ready;
    int errors;
    errors = error_count;
    name = $sformatf("part B, j %0d", j);
    handshake_prelude(name, run_edges, ready);
    if (ready) begin
      ports_closed_edge = -1;
      ports_opened_edge = -1;
      bist_start();
      update_time = $realtime;
      @(posedge jtag_tck);
      reset_at_edge(cycle + 2 + j, name);
      seen = choose(ports_closed_edge >= 0, $sformatf("ports closed at edge %0d", ports_closed_edge), "ports still open");
      judge_after_reset(name, 0, run_edges, report);
      $display("CASE %s: rst_n low from edge %0d for 4 cycles, %0.1f ns after the jtag_tck edge that leaves Update-DR, %s, %s",
               name, reset_edge, reset_fall_time - update_time, seen, report);
    end
    clean = error_count == errors;
  endtask

  // PART C, RESET AROUND THE END OF A RUN
  // A run is as long as the passing run before it, which places the reopening of the ports.
  task automatic finish_case(input int offset, output bit clean, output bit after_reopening);
    string name;
    string report;
    string seen;
    longint run_edges;
    longint closed;
    bit ready;
    bit started;
    int errors;
    errors = error_count;
    after_reopening = 0;
    name = $sformatf("part C, offset %0d", offset);
    handshake_prelude(name, run_edges, ready);
    if (ready) begin
      request_run(name, started);
      if (started) begin
        closed = ports_closed_edge;
        reset_at_edge(closed + run_edges + offset, name);
        after_reopening = ports_opened_edge >= 0;
        seen = choose(after_reopening, $sformatf("ports reopened at edge %0d", ports_opened_edge), "ports not seen open before rst_n");
        judge_after_reset(name, 1, run_edges, report);
        $display("CASE %s: ports closed at edge %0d, reopening expected at edge %0d, rst_n low from edge %0d for 4 cycles, %s, %s",
                 name, closed, closed + run_edges, reset_edge, seen, report);
      end
    end
    clean = error_count == errors;
  endtask

  task automatic test_bist_reset_handshake();
    realtime rise;
    realtime tck_period;
    string failed;
    int failures;
    int early_resets;
    int late_resets;
    bit clean;
    bit after_reopening;
    watchdog_cycles = 5000000;

    // jtag_tck of ten clk cycles
    @(posedge jtag_tck);
    rise = $realtime;
    @(posedge jtag_tck);
    tck_period = $realtime - rise;
    if (tck_period < HANDSHAKE_TCK_PERIOD - 0.001 || tck_period > HANDSHAKE_TCK_PERIOD + 0.001
        || period_ns * TCK_PHASES < HANDSHAKE_TCK_PERIOD - 0.001 || period_ns * TCK_PHASES > HANDSHAKE_TCK_PERIOD + 0.001) begin
      fail($sformatf("jtag_tck period %0.2f ns and clk period %0.2f ns, the run needs 80 ns and 8 ns (+tck_half_ns=40 +period_ns=8)",
                     tck_period, period_ns));
      return;
    end

    failed = "";
    failures = 0;
    for (int k = 0; k < TCK_PHASES; k++) begin
      abandon_case(k, clean);
      if (!clean) begin
        failures++;
        failed = {failed, $sformatf(" k %0d", k)};
      end
    end
    sweep_summary("A", TCK_PHASES, failures, failed);

    failed = "";
    failures = 0;
    for (int j = 0; j < TCK_PHASES; j++) begin
      update_case(j, clean);
      if (!clean) begin
        failures++;
        failed = {failed, $sformatf(" j %0d", j)};
      end
    end
    sweep_summary("B", TCK_PHASES, failures, failed);

    failed = "";
    failures = 0;
    early_resets = 0;
    late_resets = 0;
    for (int offset = -END_BEFORE; offset <= END_AFTER; offset++) begin
      finish_case(offset, clean, after_reopening);
      if (after_reopening)
        late_resets++;
      else
        early_resets++;
      if (!clean) begin
        failures++;
        failed = {failed, $sformatf(" offset %0d", offset)};
      end
    end
    sweep_summary("C", END_BEFORE + END_AFTER + 1, failures, failed);
    if (early_resets == 0 || late_resets == 0)
      fail($sformatf("part C: rst_n came before the reopening of the ports in %0d cases and after it in %0d, both expected", early_resets, late_resets));
  endtask

  // TAP RESET AND THE BIST RESULT
  // jtag_trst_n is held low for three jtag_tck cycles with clk running: between runs, during a run,
  // during a run that rst_n then abandons, and at each edge around the end of a run. Requests are then
  // sent again and again around the moment at which a run's result becomes visible. A model of the
  // TAP controller in the bench places every Capture-DR and Update-DR, and no capture may read done
  // while a run holds the ports closed.
  localparam logic [25:0] MBIST_EMPTY_VALUE = 26'h0000000;
  localparam logic [25:0] MBIST_WAITING_VALUE = 26'h0000002;  // running, no result kept
  localparam logic [25:0] MBIST_RUNNING_PASSED_VALUE = 26'h000000A;
  localparam int RESET_INTO_RUN = 2000;         // edges from the close of the ports to the TAP reset of cases 2 and 3
  localparam int CORE_RESET_INTO_RUN = 4000;    // edges from the close of the ports to the rst_n of case 3
  localparam int FIRST_RUN_LIMIT = 100000;      // edges that the first run may take
  localparam int RESET_BEFORE_END = 12;
  localparam int RESET_AFTER_END = 4;
  localparam int REQUEST_BEFORE_END = 2;        // jtag_tck cycles
  localparam int REQUEST_AFTER_END = 6;
  localparam int TRAIN_LIMIT = 24;              // requests of one train
  localparam int REQUEST_GAP = 4;               // idle jtag_tck cycles after each request of a train
  localparam int SETTLE_CYCLES = 8;             // jtag_tck cycles from the reopening to a settled capture
  localparam int POLL_CYCLES = 40;              // jtag_tck cycles that one read of MBIST may take
  localparam int POLL_GAP = 60;                 // jtag_tck cycles between reads during a run
  localparam int RELEASE_CYCLES = 8;            // idle jtag_tck cycles after the release of jtag_trst_n

  realtime jtag_period;
  longint run_length;                           // edges from the close of the ports to their reopening
  logic [25:0] kept_result;                     // the result that bits 25:3 keep while running is high

  // TAP CONTROLLER MODEL
  typedef enum logic [3:0] {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR, TAP_UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TAP_RESET;
  realtime capture_dr_time;
  longint capture_dr_cycle;
  bit capture_in_run;                           // the last Capture-DR came while a run held every port closed
  realtime update_dr_time;
  bit run_closed;
  bit open_seen;

  always @(core_req_ready or rst_n)
    if (rst_n !== 1'b1) begin
      run_closed = 0;
      open_seen = 0;
    end else if (core_req_ready === 4'hF) begin
      run_closed = 0;
      open_seen = 1;
    end else if (core_req_ready === 4'h0 && open_seen) begin
      run_closed = 1;
      open_seen = 0;
    end

  always @(posedge jtag_tck or negedge jtag_trst_n)
    if (!jtag_trst_n)
      tap_state <= TAP_RESET;
    else begin
      if (tap_state == TAP_CAPTURE_DR) begin
        capture_dr_time = $realtime;
        capture_dr_cycle = cycle;
        capture_in_run = run_closed && core_req_ready === 4'h0;
      end
      case (tap_state)
        TAP_RESET: tap_state <= jtag_tms ? TAP_RESET : TAP_IDLE;
        TAP_IDLE: tap_state <= jtag_tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_DR: tap_state <= jtag_tms ? TAP_SELECT_IR : TAP_CAPTURE_DR;
        TAP_CAPTURE_DR: tap_state <= jtag_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_SHIFT_DR: tap_state <= jtag_tms ? TAP_EXIT1_DR : TAP_SHIFT_DR;
        TAP_EXIT1_DR: tap_state <= jtag_tms ? TAP_UPDATE_DR : TAP_PAUSE_DR;
        TAP_PAUSE_DR: tap_state <= jtag_tms ? TAP_EXIT2_DR : TAP_PAUSE_DR;
        TAP_EXIT2_DR: tap_state <= jtag_tms ? TAP_UPDATE_DR : TAP_SHIFT_DR;
        TAP_UPDATE_DR: tap_state <= jtag_tms ? TAP_SELECT_DR : TAP_IDLE;
        TAP_SELECT_IR: tap_state <= jtag_tms ? TAP_RESET : TAP_CAPTURE_IR;
        TAP_CAPTURE_IR: tap_state <= jtag_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_SHIFT_IR: tap_state <= jtag_tms ? TAP_EXIT1_IR : TAP_SHIFT_IR;
        TAP_EXIT1_IR: tap_state <= jtag_tms ? TAP_UPDATE_IR : TAP_PAUSE_IR;
        TAP_PAUSE_IR: tap_state <= jtag_tms ? TAP_EXIT2_IR : TAP_PAUSE_IR;
        TAP_EXIT2_IR: tap_state <= jtag_tms ? TAP_UPDATE_IR : TAP_SHIFT_IR;
        default: tap_state <= jtag_tms ? TAP_SELECT_DR : TAP_IDLE;
      endcase
    end

  // The update register loads on the falling edge of jtag_tck in Update-DR.
  always @(negedge jtag_tck)
    if (tap_state == TAP_UPDATE_DR)
      update_dr_time = $realtime;

  // READS AND RESETS
  function automatic realtime edge_time(longint number);
    return (real'(number) - 0.5) * period_ns;
  endfunction

  function automatic real tck_cycles(realtime from, realtime to);
    return (to - from) / jtag_period;
  endfunction

  function automatic bit shows_result(logic [25:0] result);
    return result[2] === 1'b1 && result[1] === 1'b0;
  endfunction

  function automatic logic [25:0] waiting_value();
    return {kept_result[25:3], 3'b010};
  endfunction

  function automatic bit as_expected(logic [25:0] result, logic [25:0] expected, bit either);
    if (either)
      return result === MBIST_EMPTY_VALUE || result === MBIST_WAITING_VALUE;
    return result === expected;
  endfunction

  function automatic string expected_text(logic [25:0] expected, bit either);
    if (either)
      return "0000000 or 0000002";
    return $sformatf("%h", expected);
  endfunction

  function automatic void judge_capture(string name, logic [25:0] result);
    if ($isunknown(result) || result[0] !== 1'b0)
      fail($sformatf("%s: MBIST captured %h", name, result));
    else if (capture_in_run && result[2] === 1'b1)
      fail($sformatf("%s: MBIST reads %h at a Capture-DR at edge %0d, while a run holds the ports closed",
                     name, result, capture_dr_cycle));
    else
      passed("MBIST captures");
  endfunction

  task automatic read_mbist(input string name, output logic [25:0] result);
    bist_capture(result);
    judge_capture(name, result);
  endtask

  task automatic wait_until(input realtime moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic poll_until(input string name, input realtime stop, input logic [25:0] expected, input bit either);
    logic [25:0] result;
    while ($realtime + POLL_CYCLES * jtag_period < stop) begin
      read_mbist(name, result);
      if (!as_expected(result, expected, either))
        fail($sformatf("%s: MBIST reads %h during the run, %s expected", name, result, expected_text(expected, either)));
      if ($realtime + (POLL_GAP + POLL_CYCLES) * jtag_period < stop)
        #(POLL_GAP * jtag_period);
    end
  endtask

  // TMS stays low after the release, so that only jtag_trst_n takes the TAP through
  // Test-Logic-Reset, and the TAP reaches Run-Test/Idle once the release synchronizer lets go.
  task automatic reset_tap_alone();
    jtag_trst_n = 0;
    #(3.0 * jtag_period);
    jtag_trst_n = 1;
    tap.idle(RELEASE_CYCLES);
    kept_result = MBIST_EMPTY_VALUE;
  endtask

  // jtag_trst_n falls 0.3 of a period after the edge before the one given.
  task automatic reset_tap_before(input longint low_edge, input string name);
    realtime fall;
    fall = edge_time(low_edge - 1) + 0.3 * period_ns;
    if (fall <= $realtime)
      fail($sformatf("%s: the TAP reset before edge %0d comes too late", name, low_edge));
    wait_until(fall);
    if (cycle != low_edge - 1)
      fail($sformatf("%s: jtag_trst_n fell after edge %0d, edge %0d intended", name, cycle, low_edge - 1));
    reset_tap_alone();
  endtask

  function automatic void expect_full_run(string name, longint closed);
    if (run_length > 0 && ports_opened_edge != closed + run_length)
      fail($sformatf("%s: the ports closed at edge %0d reopened at edge %0d, edge %0d expected",
                     name, closed, ports_opened_edge, closed + run_length));
  endfunction

  // Reads MBIST from the close of the ports to the run's result.
  task automatic watch_run(input string name, input longint closed, input logic [25:0] expected, input bit either,
                           output logic [25:0] result, output bit done);
    longint limit;
    limit = closed + choose_edges(run_length > 0, run_length, FIRST_RUN_LIMIT) + RUN_MARGIN;
    do begin
      read_mbist(name, result);
      done = shows_result(result);
      if (!done && !as_expected(result, expected, either))
        fail($sformatf("%s: MBIST reads %h during the run, %s expected", name, result, expected_text(expected, either)));
      if (!done && ports_opened_edge < 0)
        #(POLL_GAP * jtag_period);
    end while (!done && cycle < limit);
    if (!done)
      fail($sformatf("%s: MBIST still reads %h at edge %0d, %0d edges after the ports closed", name, result, cycle, cycle - closed));
    else begin
      kept_result = result;
      expect_full_run(name, closed);
    end
  endtask

  function automatic longint choose_edges(bit condition, longint yes, longint no);
    if (condition)
      return yes;
    return no;
  endfunction

  task automatic passing_run(input string name, output longint closed);
    logic [25:0] result;
    bit started;
    bit done;
    request_run({name, ", request"}, started);
    if (!started)
      finish_run();
    closed = ports_closed_edge;
    watch_run(name, closed, waiting_value(), 0, result, done);
    if (done && result !== MBIST_PASSED_VALUE)
      fail($sformatf("%s: the run ended with MBIST %h, 000000c expected", name, result));
    else if (done)
      passed("BIST runs around a TAP reset");
  endtask

  // CASE 1, TAP RESET BETWEEN RUNS
  // Returns with the next request's run going.
  task automatic idle_tap_case(input string name, output longint closed);
    logic [25:0] first;
    logic [25:0] later;
    bit started;
    reset_tap_alone();
    read_mbist(name, first);
    if (first !== MBIST_EMPTY_VALUE)
      fail($sformatf("%s: MBIST reads %h right after the TAP reset, 0000000 expected", name, first));
    tap.idle(100);
    read_mbist(name, later);
    if (later !== MBIST_EMPTY_VALUE)
      fail($sformatf("%s: MBIST reads %h 100 jtag_tck cycles after the TAP reset, 0000000 expected", name, later));
    request_run({name, ", next request"}, started);
    if (!started)
      finish_run();
    closed = ports_closed_edge;
    $display("CASE %s: MBIST %h right after the TAP reset and %h later, next run closed the ports at edge %0d",
             name, first, later, closed);
  endtask

  // CASE 2, TAP RESET DURING A RUN
  // The run is the next request of case 1.
  task automatic running_tap_case(input longint closed);
    string name;
    logic [25:0] result;
    bit done;
    name = "case 2";
    poll_until(name, edge_time(closed + RESET_INTO_RUN), waiting_value(), 0);
    reset_tap_before(closed + RESET_INTO_RUN, name);
    if (ports_opened_edge >= 0)
      fail($sformatf("%s: the ports reopened at edge %0d, before the TAP reset", name, ports_opened_edge));
    watch_run({name, ", after the TAP reset"}, closed, MBIST_EMPTY_VALUE, 1, result, done);
    if (done && result !== MBIST_PASSED_VALUE)
      fail($sformatf("%s: MBIST reads %h at the end of the run, 000000c expected", name, result));
    $display("CASE %s: ports closed at edge %0d, TAP reset before edge %0d, ports reopened at edge %0d, MBIST %h by edge %0d",
             name, closed, closed + RESET_INTO_RUN, ports_opened_edge, result, cycle);
  endtask

  // CASE 3, TAP RESET AND THEN rst_n DURING A RUN
  // Returns with the next request's run going.
  task automatic abandoned_tap_case(output longint next_closed);
    string name;
    logic [25:0] result;
    logic [25:0] later;
    longint closed;
    longint limit;
    bit started;
    bit done;
    name = "case 3";
    request_run({name, ", request"}, started);
    if (!started)
      finish_run();
    closed = ports_closed_edge;
    poll_until(name, edge_time(closed + RESET_INTO_RUN), waiting_value(), 0);
    reset_tap_before(closed + RESET_INTO_RUN, name);
    poll_until({name, ", after the TAP reset"}, edge_time(closed + CORE_RESET_INTO_RUN - 2), MBIST_EMPTY_VALUE, 1);
    if (ports_opened_edge >= 0)
      fail($sformatf("%s: the ports reopened at edge %0d, before rst_n", name, ports_opened_edge));
    reset_at_edge(closed + CORE_RESET_INTO_RUN, name);

    limit = cycle + DONE_LIMIT;
    do begin
      read_mbist({name, ", after rst_n"}, result);
      done = shows_result(result);
      if (!done && !as_expected(result, MBIST_EMPTY_VALUE, 1))
        fail($sformatf("%s, after rst_n: MBIST reads %h, 0000000, 0000002 or 0000004 expected", name, result));
    end while (!done && cycle < limit);
    if (!done)
      fail($sformatf("%s, after rst_n: MBIST still reads %h at edge %0d, 0000004 expected", name, result, cycle));
    else if (result !== MBIST_ABANDONED_VALUE)
      fail($sformatf("%s, after rst_n: MBIST reads %h, 0000004 expected", name, result));
    kept_result = result;
    read_mbist({name, ", after rst_n"}, later);
    if (later !== result)
      fail($sformatf("%s, after rst_n: MBIST reads %h after %h with no request", name, later, result));

    request_run({name, ", next request"}, started);
    if (!started)
      finish_run();
    next_closed = ports_closed_edge;
    $display("CASE %s: ports closed at edge %0d, TAP reset before edge %0d, rst_n low from edge %0d for 4 cycles, MBIST %h, next run closed the ports at edge %0d",
             name, closed, closed + RESET_INTO_RUN, reset_edge, result, next_closed);
  endtask

  // CASE 4, TAP RESET AROUND THE END OF A RUN
  // Each run is the next request of the offset before, and STATUS reports its outcome because the
  // reset may clear it from MBIST.
  task automatic ending_tap_case(input int offset, input string owner, inout longint closed);
    string name;
    logic [25:0] first;
    logic [25:0] result;
    logic [25:0] previous;
    realtime previous_time;
    realtime settle_time;
    longint reopening;
    longint reopened;
    longint limit;
    bit started;
    bit settled;
    name = $sformatf("case 4, offset %0d", offset);
    reopening = closed + run_length - 1;
    poll_until(owner, edge_time(reopening + offset - 1), waiting_value(), 0);
    reset_tap_before(reopening + offset, name);

    settle_time = edge_time(reopening) + SETTLE_CYCLES * jtag_period;
    limit = reopening + DONE_LIMIT;
    previous = 'x;
    previous_time = 0;
    first = 'x;
    do begin
      read_mbist(name, result);
      if ($isunknown(first))
        first = result;
      if (result !== MBIST_EMPTY_VALUE && result !== MBIST_WAITING_VALUE && result !== MBIST_PASSED_VALUE)
        fail($sformatf("%s: MBIST reads %h after the TAP reset, 0000000, 0000002 or 000000c expected", name, result));
      else if (previous === MBIST_PASSED_VALUE && result !== MBIST_PASSED_VALUE)
        fail($sformatf("%s: MBIST reads %h after %h with no request", name, result, previous));
      settled = result === previous && result !== MBIST_WAITING_VALUE && previous_time > settle_time;
      previous = result;
      previous_time = capture_dr_time;
    end while (!settled && cycle < limit);
    if (!settled)
      fail($sformatf("%s: MBIST reads %h at edge %0d, no settled value after the TAP reset", name, result, cycle));
    expect_full_run(owner, closed);
    reopened = ports_opened_edge - 1;
    expect_register(REG_STATUS, 32'h38, 32'h10, {owner, ": STATUS after the run"});
    expect_register(REG_BIST_FAILS, 32'h1FFFFF, 32'h0, {owner, ": BIST_FAILS after the run"});
    kept_result = result;

    request_run({name, ", next request"}, started);
    if (!started)
      finish_run();
    $display("CASE %s: ports closed at edge %0d and reopened at edge %0d, jtag_trst_n low from %0.1f ns after edge %0d, MBIST %h first and %h settled, next run closed the ports at edge %0d",
             name, closed, reopened, 0.3 * period_ns, reopening + offset - 1, first, result, ports_closed_edge);
    closed = ports_closed_edge;
  endtask

  // CASE 5, REQUESTS AROUND THE RESULT
  // The first request's Update-DR falls in the jtag_tck cycle that begins offset cycles after the
  // edge that reopens the ports. Requests follow until the ports close or a capture shows the
  // result, whose request must then start a run.
  task automatic request_train_case(input int offset, input string owner, inout longint closed,
                                     inout int resent, inout int taken_late);
    string name;
    logic [63:0] captured;
    logic [25:0] result;
    logic [25:0] expected;
    realtime updates[$];
    realtime reopening_time;
    realtime start;
    realtime close_time;
    longint limit;
    int shown;
    int starter;
    name = $sformatf("case 5, offset %0d", offset);
    expected = waiting_value();
    reopening_time = edge_time(closed + run_length - 1);
    start = reopening_time + (offset - 30.5) * jtag_period;
    poll_until(owner, start - 8 * jtag_period, expected, 0);
    tap.shift_ir(tap.IR_MBIST);
    if ($realtime > start)
      fail($sformatf("%s: the first request starts %0.1f ns late", name, $realtime - start));
    wait_until(start);
    @(posedge jtag_tck);
    ports_closed_edge = -1;
    ports_opened_edge = -1;

    // request train
    shown = 0;
    do begin
      tap.shift_dr(64'h1, 26, captured);
      result = captured[25:0];
      updates.push_back(update_dr_time);
      judge_capture(name, result);
      if (shows_result(result)) begin
        shown = updates.size();
        if (result !== MBIST_PASSED_VALUE)
          fail($sformatf("%s: MBIST reads %h at request %0d, 000000c expected", name, result, shown));
      end else if (result !== expected)
        fail($sformatf("%s: MBIST reads %h at request %0d, %h or 000000c expected", name, result, updates.size(), expected));
      tap.idle(REQUEST_GAP);
    end while (ports_closed_edge < 0 && shown == 0 && updates.size() < TRAIN_LIMIT);

    limit = cycle + START_LIMIT;
    while (ports_closed_edge < 0 && cycle < limit)
      @(negedge clk);
    if (ports_closed_edge < 0) begin
      fail($sformatf("%s: no run started after %0d requests, the last with its Update-DR %0.1f jtag_tck cycles after the reopening%s",
                     name, updates.size(), tck_cycles(reopening_time, updates[$]), choose(shown != 0, " and the result captured before it", "")));
      finish_run();
    end
    expect_full_run(owner, closed);
    close_time = edge_time(ports_closed_edge - 1);
    starter = 0;
    foreach (updates[i])
      if (updates[i] < close_time)
        starter = i + 1;
    if (starter == 0) begin
      fail($sformatf("%s: the ports closed at edge %0d, before the first request", name, ports_closed_edge));
      finish_run();
    end
    kept_result = MBIST_PASSED_VALUE;
    read_mbist(name, result);
    if (result !== MBIST_RUNNING_PASSED_VALUE)
      fail($sformatf("%s: MBIST reads %h after the ports closed again, %h expected", name, result, MBIST_RUNNING_PASSED_VALUE));
    if (starter > 1)
      resent++;
    else if (starter == 1 && updates[0] > reopening_time)
      taken_late++;
    $display("CASE %s: first Update-DR %0.2f jtag_tck cycles after the reopening at edge %0d, %0d requests sent, result %s, run started by request %0d (Update-DR %0.2f cycles after the reopening), ports closed at edge %0d",
             name, tck_cycles(reopening_time, updates[0]), closed + run_length - 1, updates.size(),
             choose(shown != 0, $sformatf("captured at request %0d", shown), "not captured"), starter,
             tck_cycles(reopening_time, updates[starter - 1]), ports_closed_edge);
    closed = ports_closed_edge;
  endtask

  task automatic test_bist_tap_reset();
    realtime rise;
    longint closed;
    logic [25:0] result;
    string owner;
    int resent;
    int taken_late;
    bit done;
    watchdog_cycles = 3000000;

    @(posedge jtag_tck);
    rise = $realtime;
    @(posedge jtag_tck);
    jtag_period = $realtime - rise;
    $display("RUN jtag_tck period %0.2f ns", jtag_period);
    if (jtag_period < 50.0 - 0.001) begin
      fail($sformatf("jtag_tck period %0.2f ns, faster than the 20 MHz of the interface", jtag_period));
      return;
    end
    tap.reset_by_tms();
    kept_result = MBIST_EMPTY_VALUE;
    run_length = 0;

    // case 1
    passing_run("case 1, first run", closed);
    if (ports_opened_edge < 0) begin
      fail("case 1, first run: the ports did not reopen at the end of the run");
      finish_run();
    end
    run_length = ports_opened_edge - closed;
    $display("CASE case 1, first run: ports closed at edge %0d and reopened at edge %0d, %0d edges", closed, ports_opened_edge - 1, run_length);
    passing_run("case 1, second run", closed);
    idle_tap_case("case 1, two runs since power-up", closed);
    watch_run("case 1, two runs since power-up, next run", closed, waiting_value(), 0, result, done);
    if (done && result !== MBIST_PASSED_VALUE)
      fail($sformatf("case 1, two runs since power-up, next run: the run ended with MBIST %h, 000000c expected", result));
    idle_tap_case("case 1, one run since the TAP reset", closed);

    // cases 2 and 3
    running_tap_case(closed);
    abandoned_tap_case(closed);

    // case 4
    owner = "case 3, next run";
    for (int offset = -RESET_BEFORE_END; offset <= RESET_AFTER_END; offset++) begin
      ending_tap_case(offset, owner, closed);
      owner = $sformatf("case 4, offset %0d, next run", offset);
    end

    // case 5
    resent = 0;
    taken_late = 0;
    for (int offset = -REQUEST_BEFORE_END; offset <= REQUEST_AFTER_END; offset++) begin
      request_train_case(offset, owner, closed, resent, taken_late);
      owner = $sformatf("case 5, offset %0d, next run", offset);
    end
    watch_run(owner, closed, waiting_value(), 0, result, done);
    if (done && result !== MBIST_PASSED_VALUE)
      fail($sformatf("%s: the run ended with MBIST %h, 000000c expected", owner, result));
    $display("CASE case 5: %0d first requests needed another, %0d taken after the reopening", resent, taken_late);
    if (resent == 0 || taken_late == 0)
      fail($sformatf("case 5: %0d first requests needed another and %0d were taken after the reopening, both expected", resent, taken_late));
  endtask

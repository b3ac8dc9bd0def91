// Test sequences of the Asyut-L2 testbench, included into asyut_l2_tb.

  // RUN SELECTION
  initial begin
    string test;
    int seed;
    test = "full_load";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    startup();
    $display("RUN %s seed %0d period %0.2f ns", test, seed, period_ns);
    case (test)
      "full_load": test_full_load();
      "idle": test_idle();
      "one_port": test_one_port();
      "random": test_random(seed);
      "review": test_review();
      "ecc": test_ecc();
      "axi": test_axi();
      "reset": test_reset();
      "bist": test_bist();
      "models": test_models();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

  // Every reset starts low. The bench judges nothing responses_before reset has acted,
  // because a netlist may start from any state.
  task automatic startup();
    repeat (10)
      @(posedge clk);
    @(negedge clk);
    jtag_trst_n = 1;
    cfg_rst_n = 1;
    rst_n = 1;
    idle_cycles(4);
  endtask

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [7:0] random_enables();
    case ($urandom_range(9, 0))
      0: return 8'h0F;
      1: return 8'hF0;
      2: return 8'h01;
      3: return 8'h80;
      4: return 8'h3C;
      5: return 8'h00;
      6: return 8'h18;
      default: return 8'($urandom);
    endcase
  endfunction

  // Queues count requests on a port, alternating loads and full-word stores over
  // the words of the given lines, one request every cycle.
  task automatic stream(input int port, input logic [31:0] lines[$], input int count);
    int id;
    for (int n = 0; n < count; n++)
      issue(port, n % 2, lines[n % lines.size()] + 32'(((n / lines.size()) % 8) * 8), random_word(), 8'hFF, 0, id);
  endtask

  // Fills each line and stores one word of it, so that every line is Speculative.
  task automatic warm(input int port, input logic [31:0] lines[$]);
    int id;
    foreach (lines[i]) begin
      issue(port, 0, lines[i], 0, 0, 0, id);
      issue(port, 1, lines[i] + 8, random_word(), 8'hFF, 0, id);
    end
  endtask

  // FULL LOAD
  // Port p hits bank p, so each bank pipeline serves one request every cycle.
  // With two pipelines the peak is half that of four, and the bench holds the
  // figure to 97.5% of one hit per pipeline per cycle, the margin of the goal.
  task automatic test_full_load();
    logic [31:0] lines[4][$];
    int id;
    int responses_before;
    int peak;
    logic [31:0] pipelines;
    longint start_ns;
    bit failed;
    watchdog_cycles = 12000;
    for (int p = 0; p < 4; p++)
      for (int i = 0; i < 4; i++)
        lines[p].push_back(line_address(1 + i, 1 + i, p));
    for (int p = 0; p < 4; p++)
      warm(p, lines[p]);
    wait_ports_idle();
    idle_cycles(40);

    // HIT LATENCY
    issue(0, 0, lines[0][0] + 24, 0, 0, 0, id);
    wait_answer(id);
    $display("FIGURE hit_latency_cycles %0d", answer_latency[id]);
    if (answer_latency[id] != 7)
      fail($sformatf("uncontended hit took %0d cycles, 7 specified", answer_latency[id]));
    else
      passed("hit latency");

    // PEAK WINDOW
    start_ns = longint'($realtime);
    for (int p = 0; p < 4; p++)
      stream(p, lines[p], 1100);
    idle_cycles(40);
    responses_before = response_count;
    idle_cycles(1000);
    peak = response_count - responses_before;
    $display("FIGURE peak_hits_per_kcycle %0d", peak);
    read_register(REG_CONFIG, pipelines);
    if (!(pipelines[2:0] inside {3'd2, 3'd4}))
      fail($sformatf("CONFIG reads %h, 2 or 4 pipelines expected", pipelines));
    else if (peak < 975 * pipelines[2:0])
      fail($sformatf("%0d hits in 1000 cycles on four banks with %0d pipelines, %0d required", peak, pipelines[2:0], 975 * pipelines[2:0]));
    else
      passed("peak throughput");
    wait_ports_idle();

    // REGULAR COMMITS
    // Ports move to another bank in each phase, and commit in mid-stream and at the end.
    for (int phase = 0; phase < 4; phase++) begin
      for (int p = 0; p < 4; p++)
        stream(p, lines[(p + phase) % 4], 500);
      idle_cycles(250);
      checkpoint(0, 2, failed);
      wait_ports_idle();
      commit();
    end
    $display("FIGURE full_load_start_ns %0d", start_ns);
    $display("FIGURE full_load_end_ns %0d", longint'($realtime));
    $display("FIGURE cycles %0d", cycle);
    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS");
  endtask

  // IDLE
  task automatic test_idle();
    logic [31:0] data;
    int polls;
    watchdog_cycles = 6000;
    expect_register(REG_ID, 32'hFFFFFFFF, ID_VALUE, "ID");
    idle_cycles(100);
    while (cycle < 5000) begin
      read_register(REG_STATUS, data);
      polls++;
      if (data[5:0] !== 6'd0)
        fail($sformatf("STATUS reads %h in an idle cache", data));
    end
    if (response_count != 0 || read_burst_count != 0)
      fail("idle cache answered or fetched");
    passed("idle polls");
    $display("FIGURE idle_polls %0d", polls);
  endtask

  // ONE PORT
  // Port 0 alone runs the full load's pattern over all four banks: a steady
  // stream of half full-word stores, then four phases with a commit in
  // mid-stream and one at the end. Phases are as long in cycles as those of the
  // full load, whose two pipelines each take two ports.
  task automatic test_one_port();
    logic [31:0] lines[$];
    int responses_before;
    longint start_ns;
    bit failed;
    watchdog_cycles = 12000;
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++)
        lines.push_back(line_address(1 + i, 1 + i, b));
    warm(0, lines);
    wait_ports_idle();
    idle_cycles(40);

    // STEADY STREAM
    start_ns = longint'($realtime);
    stream(0, lines, 2200);
    idle_cycles(40);
    responses_before = response_count;
    idle_cycles(1000);
    $display("FIGURE one_port_hits_per_kcycle %0d", response_count - responses_before);
    wait_ports_idle();

    // REGULAR COMMITS
    for (int phase = 0; phase < 4; phase++) begin
      stream(0, lines, 1000);
      idle_cycles(250);
      checkpoint(0, 2, failed);
      wait_ports_idle();
      commit();
    end
    $display("FIGURE one_port_start_ns %0d", start_ns);
    $display("FIGURE one_port_end_ns %0d", longint'($realtime));

    // The run goes on past the window, so that the window run stops at its end time and not at $finish.
    idle_cycles(20);
  endtask

  // RANDOM TRAFFIC
  // Lines are shared by every port, but word w of a line is stored only by port
  // w mod 4, so that the model knows the order of the stores to each word.
  task automatic random_port(input int port, input longint end_cycle, input int sets, input int tags, input int store_percent);
    int id;
    int bank;
    int set;
    int tag;
    int word;
    bit write;
    while (cycle < end_cycle) begin
      if (port_queue[port].size() < 3) begin
        bank = $urandom_range(3, 0);
        set = 3 + 7 * $urandom_range(sets - 1, 0);
        tag = $urandom_range(tags, 1);
        write = $urandom_range(99, 0) < store_percent;
        word = write ? port + 4 * $urandom_range(1, 0) : $urandom_range(7, 0);
        issue(port, write, word_address(tag, set, bank, word), random_word(), random_enables(),
              ($urandom_range(9, 0) < 7) ? 0 : $urandom_range(5, 1), id);
      end
      @(posedge clk);
    end
  endtask

  task automatic random_checkpoints(input longint end_cycle);
    int wait_cycles;
    int full_cycles;
    bit failed;
    while (cycle < end_cycle) begin
      wait_cycles = $urandom_range(900, 150);
      full_cycles = 0;
      while (wait_cycles > 0 && full_cycles < 60 && cycle < end_cycle) begin
        @(posedge clk);
        wait_cycles--;
        full_cycles = ckpt_vb_full ? full_cycles + 1 : 0;
      end
      if (full_cycles > 0)
        passed("victim buffer full");
      checkpoint($urandom_range(99, 0) < 30, $urandom_range(3, 0), failed);
      if (failed && fill_error_percent == 0)
        fail("commit refused without an error");
    end
  endtask

  // Counters since rst_n, read with the cache quiet. Each request counts once
  // at M, as a hit or a miss, except a store with no enable set to a line
  // that is absent, which counts in neither.
  task automatic expect_counters(input string name);
    logic [31:0] hits;
    logic [31:0] misses;
    expect_register(REG_COMMITS, 32'hFFFFFFFF, commits_since_reset, {"COMMITS ", name});
    expect_register(REG_ROLLBACKS, 32'hFFFFFFFF, rollbacks_since_reset, {"ROLLBACKS ", name});
    expect_register(REG_WRITEBACKS, 32'hFFFFFFFF, write_burst_count - writebacks_at_reset, {"WRITEBACKS ", name});
    read_register(REG_HITS, hits);
    read_register(REG_MISSES, misses);
    $display("NOTE counters %s: %0d hits, %0d misses, %0d requests, %0d fills", name, hits, misses, requests_since_reset, read_burst_count - fills_at_reset);
    if (hits + misses > requests_since_reset || hits + misses < requests_since_reset - empty_stores_since_reset)
      fail($sformatf("HITS %0d and MISSES %0d %s do not fit %0d requests with %0d empty stores", hits, misses, name, requests_since_reset, empty_stores_since_reset));
    else
      passed("registers");
    write_register(REG_COUNTER_CLEAR, 32'h1);
    foreach (counter_registers[i])
      expect_register(counter_registers[i], 32'hFFFFFFFF, 0, {"counter after COUNTER_CLEAR ", name});
    commits_since_reset = 0;
    rollbacks_since_reset = 0;
    requests_since_reset = 0;
    empty_stores_since_reset = 0;
    writebacks_at_reset = write_burst_count;
    fills_at_reset = read_burst_count;
  endtask

  task automatic test_random(input int seed);
    longint end_cycle;
    int sets;
    logic [31:0] value;
    logic [31:0] hits;
    logic [31:0] misses;
    watchdog_cycles = 30000;
    sets = (seed % 2 == 1) ? 2 : 1;
    ar_ready_percent = 70;
    r_valid_percent = (seed % 2 == 1) ? 85 : 60;
    aw_ready_percent = 50;
    w_ready_percent = 75;
    b_valid_percent = 60;
    read_latency_min = 3;
    read_latency_max = (seed % 2 == 1) ? 30 : 60;
    control.ready_delay_max = 3;
    end_cycle = cycle + 16000;
    fork
      random_port(0, end_cycle, sets, 5, 45);
      random_port(1, end_cycle, sets, 5, 45);
      random_port(2, end_cycle, sets, 5, 45);
      random_port(3, end_cycle, sets, 5, 45);
      random_checkpoints(end_cycle);
    join
    wait_ports_idle();
    commit();
    idle_cycles(300);

    // COUNTERS
    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS");
    expect_counters("after random traffic");
  endtask


  // DIRECTED CASE HELPERS
  task automatic load_expect(input int port, input logic [31:0] address);
    logic [63:0] data;
    load(port, address, data);
  endtask

  task automatic wait_vb_full(input bit level, input int limit, input string name);
    repeat (limit) begin
      if (ckpt_vb_full === level)
        break;
      @(posedge clk);
    end
    if (ckpt_vb_full !== level)
      fail($sformatf("%s: ckpt_vb_full did not reach %0d", name, level));
    else
      passed("ckpt_vb_full");
  endtask

  // Stores to count new tags of one set. The first two lines fill both ways,
  // and each later one evicts a Speculative line into the victim buffer.
  task automatic fill_victim_buffer(input int port, input int bank, input int set, input int first_tag, input int count);
    for (int i = 0; i < count; i++)
      store(port, word_address(first_tag + i, set, bank, port), random_word(), 8'hFF);
  endtask

  task automatic check_lines(input int port, input int bank, input int set, input int first_tag, input int count);
    for (int i = 0; i < count; i++)
      for (int w = 0; w < 8; w += 3)
        load_expect(port, word_address(first_tag + i, set, bank, w));
  endtask

  // DR-1 AND SECOND REVIEW CASE 6
  // The victim buffer is full, misses of three ports are parked, port 0 has
  // its share of the miss queue full on one line, and a younger store of port
  // 0 hits another bank. Port 3 must still hit in the same bank, and the
  // checkpoint must drain everything.
  task automatic case_parked_misses(input bit rollback_case);
    int id;
    int hit_ids[$];
    logic [63:0] data;
    bit failed;
    int set;
    set = rollback_case ? 12 : 11;
    load_expect(3, word_address(2, 40, 0, 0));
    load_expect(3, word_address(3, 41, 0, 0));
    load_expect(0, word_address(4, 42, 1, 0));
    store(0, word_address(4, 42, 1, 0), random_word(), 8'hFF);
    fill_victim_buffer(0, 0, set, 100, 10);
    issue(0, 1, word_address(200, set, 0, 0), random_word(), 8'hFF, 0, id);
    issue(0, 1, word_address(4, 42, 1, 4), random_word(), 8'hFF, 0, id);
    for (int w = 1; w < 4; w++)
      issue(0, 0, word_address(200, set, 0, w), 0, 0, 0, id);
    issue(1, 1, word_address(201, set, 0, 1), random_word(), 8'hFF, 0, id);
    issue(2, 0, word_address(202, set, 0, 2), 0, 0, 0, id);
    wait_vb_full(1, 400, "parked misses");
    idle_cycles(20);
    for (int i = 0; i < 8; i++) begin
      issue(3, 0, word_address(2 + i % 2, 40 + i % 2, 0, i), 0, 0, 0, id);
      hit_ids.push_back(id);
    end
    foreach (hit_ids[i])
      wait_answer(hit_ids[i]);
    if (ckpt_vb_full !== 1'b1)
      fail("parked misses went on before the checkpoint");
    else
      passed("hits beside a parked miss");
    checkpoint(rollback_case, 1, failed);
    if (failed)
      fail("commit with parked misses refused");
    wait_ports_idle();
    wait_vb_full(0, 2000, "after the checkpoint");
    check_lines(1, 0, set, 100, 10);
    for (int w = 0; w < 4; w++)
      load_expect(2, word_address(200, set, 0, w));
    load_expect(2, word_address(201, set, 0, 1));
    load_expect(3, word_address(4, 42, 1, 4));
    rollback();
    load_expect(3, word_address(4, 42, 1, 4));
    load_expect(3, word_address(200, set, 0, 0));
    passed("DR-1");
  endtask

  // DR-2
  task automatic case_shared_miss();
    int first;
    int second;
    logic [31:0] line;
    bit failed;

    // Two ports miss one line in one cycle and must fill it once.
    line = line_address(7, 20, 2);
    issue(0, 0, line, 0, 0, 0, first);
    issue(1, 0, line + 8, 0, 0, 0, second);
    wait_answer(first);
    wait_answer(second);
    if (read_bursts[line_index(line)] != 1)
      fail($sformatf("line filled %0d times by two misses", read_bursts[line_index(line)]));
    else
      passed("one fill for two misses");
    store(0, line, random_word(), 8'hFF);
    load_expect(1, line);
    load_expect(2, line + 8);

    // A store to a Dirty line, then a load of it from the same port, with the writeback held.
    line = line_address(8, 21, 2);
    store(0, line, random_word(), 8'hFF);
    commit();
    hold_aw_ready = 1;
    issue(0, 1, line, random_word(), 8'hFF, 0, first);
    issue(0, 0, line, 0, 0, 0, second);
    issue(0, 1, line + 32, random_word(), 8'h0F, 0, first);
    issue(0, 0, line + 32, 0, 0, 0, second);
    wait_answer(second);
    hold_aw_ready = 0;
    wait_ports_idle();
    commit();
    load_expect(1, line);
    passed("DR-2");
  endtask

  // DR-3
  task automatic case_victim_hazards();
    int id;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;

    // A store hits a Clean victim while its replacement is being fetched.
    a = line_address(10, 22, 3);
    b = line_address(11, 22, 3);
    c = line_address(12, 22, 3);
    load_expect(0, a);
    load_expect(0, b);
    read_latency_min = 60;
    read_latency_max = 60;
    issue(0, 0, c, 0, 0, 0, id);
    idle_cycles(12);
    store(1, a + 8, random_word(), 8'hFF);
    store(1, b + 8, random_word(), 8'hFF);
    load_expect(2, a + 8);
    load_expect(2, b + 8);
    wait_answer(id);
    read_latency_min = 6;
    read_latency_max = 6;
    load_expect(2, a + 8);
    load_expect(2, b + 8);
    load_expect(2, c + 8);

    // A full-word store reaches a Dirty line just as the engine takes the bank
    // to evict it, at each offset from 0 to 5 cycles.
    for (int d = 0; d < 6; d++) begin
      store(1, line_address(20, 30 + d, 3) + 8, random_word(), 8'hFF);
      store(1, line_address(21, 30 + d, 3) + 8, random_word(), 8'hFF);
    end
    commit();
    for (int d = 0; d < 6; d++) begin
      issue(0, 0, line_address(22, 30 + d, 3), 0, 0, 0, id);
      issue(1, 1, line_address(20, 30 + d, 3) + 8, random_word(), 8'hFF, d, id);
      issue(1, 1, line_address(21, 30 + d, 3) + 8, random_word(), 8'hFF, 0, id);
      wait_ports_idle();
    end
    for (int d = 0; d < 6; d++) begin
      load_expect(2, line_address(20, 30 + d, 3) + 8);
      load_expect(2, line_address(21, 30 + d, 3) + 8);
    end
    commit();
    for (int d = 0; d < 6; d++)
      load_expect(3, line_address(23, 30 + d, 3));
    for (int d = 0; d < 6; d++) begin
      load_expect(2, line_address(20, 30 + d, 3) + 8);
      load_expect(2, line_address(21, 30 + d, 3) + 8);
    end
    passed("DR-3");
  endtask

  // DR-4
  // ckpt_req stays high for twelve cycles after ckpt_ack while port 0 stores.
  // Those stores belong to the next epoch, so the rollback after must drop them.
  task automatic case_long_request();
    logic [31:0] before_commits;
    logic [31:0] before_rollbacks;
    logic [31:0] line;
    bit failed;
    int id;
    line = line_address(30, 45, 0);
    store(0, line, random_word(), 8'hFF);
    read_register(REG_COMMITS, before_commits);
    read_register(REG_ROLLBACKS, before_rollbacks);
    fork
      checkpoint(0, 12, failed);
      begin
        while (ckpt_ack !== 1'b1)
          @(posedge clk);
        for (int i = 0; i < 6; i++)
          issue(0, 1, line + 32'(8 * (i % 2) * 4), random_word(), 8'hFF, 0, id);
      end
    join
    wait_ports_idle();
    rollback();
    load_expect(1, line);
    load_expect(1, line + 32);
    expect_register(REG_COMMITS, 32'hFFFFFFFF, before_commits + 1, "COMMITS after one commit");
    expect_register(REG_ROLLBACKS, 32'hFFFFFFFF, before_rollbacks + 1, "ROLLBACKS after one rollback");
    passed("DR-4");
  endtask

  // DR-5 AND DR-6
  // After a long idle time every clock gate is closed, so the first hit, the
  // first miss and the first checkpoint show whether the enables come in time.
  task automatic case_after_idle();
    int id;
    longint start;
    load_expect(0, line_address(40, 50, 1));
    idle_cycles(200);
    issue(2, 0, line_address(40, 50, 1) + 16, 0, 0, 0, id);
    wait_answer(id);
    $display("NOTE hit after idle: %0d cycles", answer_latency[id]);
    if (answer_latency[id] != 7)
      fail($sformatf("hit after idle took %0d cycles", answer_latency[id]));
    else
      passed("hit latency after idle");
    idle_cycles(200);
    issue(2, 0, line_address(41, 51, 1), 0, 0, 0, id);
    wait_answer(id);
    $display("NOTE miss after idle: %0d cycles with a %0d-cycle memory", answer_latency[id], read_latency_min);
    idle_cycles(200);
    start = cycle;
    commit();
    $display("NOTE commit after idle: %0d cycles", cycle - start);
    passed("DR-5");
  endtask

  // REQUESTS THAT MEET
  task automatic case_meeting_requests();
    int first;
    int second;
    logic [31:0] word;
    logic [63:0] data;
    logic [63:0] x;
    logic [63:0] y;
    load_expect(0, line_address(50, 52, 3));
    load_expect(0, line_address(51, 53, 3));

    // Two ports on one bank in one cycle are served in successive cycles.
    idle_cycles(20);
    issue(0, 0, line_address(50, 52, 3), 0, 0, 0, first);
    issue(1, 0, line_address(51, 53, 3), 0, 0, 0, second);
    wait_answer(first);
    wait_answer(second);
    if (!((answer_latency[first] == 7 && answer_latency[second] == 8) || (answer_latency[first] == 8 && answer_latency[second] == 7)))
      fail($sformatf("two hits on one bank took %0d and %0d cycles", answer_latency[first], answer_latency[second]));
    else
      passed("one bank, two ports");

    // Two ports store one word in one cycle: either order, then a load settles it.
    word = line_address(50, 52, 3) + 16;
    x = random_word();
    y = random_word();
    issue(0, 1, word, x, 8'hFF, 0, first);
    issue(1, 1, word, y, 8'hFF, 0, second);
    wait_answer(first);
    wait_answer(second);
    issue(2, 0, word, 0, 0, 0, first);
    expect_outcome(2, 0, 0, 1);
    wait_answer(first);
    data = answer_data[first];
    if (data !== x && data !== y)
      fail($sformatf("two stores in one cycle left %h, neither %h nor %h", data, x, y));
    else
      passed("one word, two ports");
    model_settle(word, data);

    // A store then a load from one port, and from two ports after the store's response.
    for (int i = 0; i < 4; i++) begin
      issue(i, 1, line_address(51, 53, 3) + 32'(8 * i), random_word(), random_enables(), 0, first);
      issue(i, 0, line_address(51, 53, 3) + 32'(8 * i), 0, 0, 0, second);
    end
    wait_ports_idle();
    for (int i = 0; i < 4; i++)
      load_expect((i + 1) % 4, line_address(51, 53, 3) + 32'(8 * i));
    commit();
    passed("meeting requests");
  endtask

  // SECOND REVIEW CASE 1
  // Lines L and M of one set are Dirty, L with v1. With AWREADY held low, a
  // store makes L Speculative with v2 and copies v1 to the writeback buffer,
  // and a store to M does the same for M. A miss in the set then has to evict
  // L, which may enter the victim buffer only after v1 is written. A commit
  // makes that entry Committed. Memory must end with v2, and a fill of L must
  // return v2.
  task automatic case_two_versions();
    logic [31:0] line;
    logic [31:0] other;
    logic [63:0] v2;
    int id;
    line = line_address(60, 55, 2);
    other = line_address(61, 55, 2);
    store(0, line, random_word(), 8'hFF);
    store(0, other, random_word(), 8'hFF);
    commit();
    hold_aw_ready = 1;
    v2 = random_word();
    store(0, line, v2, 8'hFF);
    store(0, other, random_word(), 8'hFF);
    issue(1, 0, line_address(62, 55, 2), 0, 0, 0, id);
    idle_cycles(60);
    hold_aw_ready = 0;
    wait_answer(id);
    commit();
    repeat (3000) begin
      if (memory_read(word_index(line)) === v2)
        break;
      @(posedge clk);
    end
    if (memory_read(word_index(line)) !== v2)
      fail($sformatf("memory ended with %h for line %h, %h committed", memory_read(word_index(line)), line, v2));
    else
      passed("second review case 1");
    load_expect(2, line);
    load_expect(2, other);
  endtask

  // REFILL FROM THE WRITEBACK BUFFER
  // Two Dirty lines of one set are evicted while AWREADY is held low, so both
  // wait complete in the writeback buffer. A miss on each must copy the line
  // from there without a read from memory, and the copy enters Clean, so that
  // evicting it again writes nothing.
  task automatic case_writeback_refill();
    logic [31:0] line[4];
    logic [31:0] earlier;
    logic [31:0] later;
    for (int i = 0; i < 4; i++)
      line[i] = line_address(64 + i, 57, 2);
    store(0, line[0], random_word(), 8'hFF);
    store(0, line[1] + 8, random_word(), 8'hFF);
    commit();
    hold_aw_ready = 1;
    load_expect(1, line[2]);
    store(1, line[2] + 16, random_word(), 8'hFF);
    load_expect(1, line[3]);
    load_expect(2, line[0]);
    load_expect(2, line[1] + 8);
    for (int i = 0; i < 2; i++)
      if (read_bursts[line_index(line[i])] != 1)
        fail($sformatf("line %h in the writeback buffer read %0d times from memory", line[i], read_bursts[line_index(line[i])]));
      else
        passed("refill from the writeback buffer");
    hold_aw_ready = 0;
    commit();
    settled_writebacks(earlier);
    load_expect(3, line_address(68, 57, 2));
    settled_writebacks(later);
    if (later != earlier)
      fail($sformatf("a line copied from the writeback buffer was written again (%0d writebacks)", later - earlier));
    else
      passed("refill from the writeback buffer");
  endtask

  // LINE STATE SWEEP
  // Every set of every bank takes two Clean lines and a store that hits one
  // of them, then a commit, two more fills and a reload of the stored line,
  // since a fault in the state of a single set and way shows nowhere else. A
  // stored line that loses its Dirty state is dropped and reads back stale,
  // and a Clean line that gains it is written back, which WRITEBACKS shows.
  // The second pass stores the other line of each pair, so that under any
  // fill policy that treats the sets alike the stored line sits in each way
  // once. Tags differ between banks, so that a tag word written into the
  // wrong bank loses a line.
  // Passes 2 and 3 store one byte, which is merged at E and marks the line
  // there, apart from the full-word stores that set it at M. Each starts from
  // rst_n, so the first fill of a set takes way 0 and the second way 1. When
  // the evicting fills come, a set that started from rst_n holds one stored
  // and one Clean line, both fills take the Clean way and WRITEBACKS must not
  // move. Pass 1 starts with the Dirty lines of pass 0 in place and is only
  // bounded by its own stores.
  function automatic int sweep_tag(int pass, int group, int bank, int line);
    return 400 + 32 * pass + 8 * group + 2 * bank + line;
  endfunction

  // Polls WRITEBACKS until it holds for 200 cycles, so that no write burst is
  // still on its way.
  task automatic settled_writebacks(output logic [31:0] count);
    logic [31:0] previous;
    read_register(REG_WRITEBACKS, count);
    do begin
      previous = count;
      idle_cycles(200);
      read_register(REG_WRITEBACKS, count);
    end while (count != previous);
  endtask

  task automatic sweep_pass(input int pass);
    int id;
    logic [31:0] line[2];
    logic [31:0] stored[$];
    logic [31:0] earlier;
    logic [31:0] later;
    string name;
    name = $sformatf("line state sweep, pass %0d", pass);

    // fill and store
    settled_writebacks(earlier);
    for (int set = 0; set < 64; set++)
      for (int bank = 0; bank < 4; bank++) begin
        for (int i = 0; i < 2; i++) begin
          line[i] = word_address(sweep_tag(pass, 0, bank, i), set, bank, set % 8);
          issue(bank, 0, line[i], 0, 0, 0, id);
        end
        stored.push_back(line[pass % 2]);
        if (pass < 2)
          issue(bank, 1, line[pass % 2], random_word(), 8'hFF, 0, id);
      end

    // A store queued behind its line's fill is served before the second
    // line of the set arrives, so the merge passes store only once every
    // set holds both lines.
    if (pass >= 2) begin
      wait_ports_idle();
      foreach (stored[i])
        issue(i % 4, 1, stored[i], random_word(), 8'(1 << stored[i][5:3]), 0, id);
    end
    wait_ports_idle();
    settled_writebacks(later);
    if (later != earlier)
      fail($sformatf("%s: %0d writebacks while filling sets of Clean lines", name, later - earlier));
    commit();

    // evict
    for (int set = 0; set < 64; set++)
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < 2; i++)
          issue(bank, 0, word_address(sweep_tag(pass, 1, bank, i), set, bank, 7 - set % 8), 0, 0, 0, id);
    wait_ports_idle();
    earlier = later;
    settled_writebacks(later);
    $display("NOTE %s: %0d writebacks for %0d Dirty lines", name, later - earlier, stored.size());
    if (later - earlier > stored.size())
      fail($sformatf("%s: %0d writebacks for %0d Dirty lines", name, later - earlier, stored.size()));
    else if (pass != 1 && later != earlier)
      fail($sformatf("%s: %0d writebacks, where both fills of each set take its Clean way", name, later - earlier));

    // reload
    foreach (stored[i])
      issue(i % 4, 0, stored[i], 0, 0, 0, id);
    wait_ports_idle();
    earlier = later;
    settled_writebacks(later);
    if (later != earlier)
      fail($sformatf("%s: %0d writebacks of Clean lines", name, later - earlier));
    passed(name);
  endtask

  task automatic line_state_sweep();
    restart();
    r_valid_percent = 100;
    sweep_pass(0);
    sweep_pass(1);
    restart();
    sweep_pass(2);
    restart();
    sweep_pass(3);
  endtask

  task automatic test_review();
    watchdog_cycles = 30000;
    r_valid_percent = 90;
    case_meeting_requests();
    case_after_idle();
    case_shared_miss();
    case_victim_hazards();
    case_long_request();
    case_parked_misses(0);
    case_parked_misses(1);
    case_two_versions();
    case_writeback_refill();
    wait_ports_idle();
    commit();
    expect_register(REG_STATUS, 32'h7, 32'h0, "STATUS");
    watchdog_cycles = cycle + 130000;
    line_state_sweep();
  endtask


  // ECC HELPERS
  localparam int ECC_BANK = 1;

  task automatic load_outcome(input int port, input logic [31:0] address, input bit must_fail, output logic [1:0] status, output logic [63:0] data);
    int id;
    issue(port, 0, address, 0, 0, 0, id);
    expect_outcome(port, 1, must_fail, 1);
    wait_answer(id);
    status = answer_status[id];
    data = answer_data[id];
  endtask

  task automatic clear_errors();
    write_register(REG_COUNTER_CLEAR, 32'h1);
    write_register(REG_ERROR_LOG, 32'h8000_0000);
  endtask

  task automatic arm(input int target, input int way, input int first_bit, input int second_bit, input bit both);
    write_register(REG_INJECT, inject_word(target, ECC_BANK, way, first_bit, second_bit, both));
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

  task automatic expect_log(input bit tag, input bit lost, input int way, input int set, input logic [31:0] addresses[$], input string name,
                            input int bank = ECC_BANK);
    logic [31:0] log;
    logic [31:0] address;
    read_register(REG_ERROR_LOG, log);
    read_register(REG_ERROR_ADDR, address);
    if (log[31] !== 1'b1 || log[30] !== tag || log[29] !== lost || log[28:27] !== 2'(bank) || log[26] !== 1'(way) || log[5:0] !== 6'(set))
      fail($sformatf("%s: ERROR_LOG %h, expected valid, tag %0d, lost %0d, bank %0d, way %0d, set %0d", name, log, tag, lost, bank, way, set));
    else if (!(address inside {addresses}))
      fail($sformatf("%s: ERROR_ADDR %h is not a request of the case", name, address));
    else
      passed("error log");
  endtask

  task automatic expect_flags(input bit error, input bit lost, input string name);
    idle_cycles(4);
    if (ckpt_error !== error || ckpt_lost !== lost)
      fail($sformatf("%s: ckpt_error %b and ckpt_lost %b, expected %b and %b", name, ckpt_error, ckpt_lost, error, lost));
    else
      passed("ckpt_error and ckpt_lost");
    expect_register(REG_STATUS, 32'h6, {29'd0, lost, error, 1'b0}, {name, ": STATUS"});
  endtask

  // DATA AND CODE, SINGLE BIT
  // Full-word stores to two lines of one set write the injected macro once,
  // in whichever of the two lines sits in the injected way.
  task automatic case_single_word(input int target, input int way, input int set, input int bit_number);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] addresses[$];
    string name;
    name = choose(target == INJECT_DATA, "data single", "code single");
    name = {name, $sformatf(", way %0d", way)};
    a = word_address(70, set, ECC_BANK, 3);
    b = word_address(71, set, ECC_BANK, 3);
    addresses = '{a, b};
    load_expect(0, a);
    load_expect(0, b);
    clear_errors();
    arm(target, way, bit_number, 0, 0);
    store(3, a, random_word(), 8'hFF);
    store(3, b, random_word(), 8'hFF);
    expect_injected(name);
    load_expect(1, a);
    load_expect(1, b);
    expect_counts(1, 0, name);
    expect_log(0, 0, way, set, addresses, name);
    expect_flags(0, 0, name);
    passed(name);
  endtask

  // DATA AND CODE, DOUBLE BIT, CLEAN LINE
  // The fill of one of two lines carries the error, and the first read of
  // that word must be Uncorrectable and drop the line, so that the next read
  // refills it from memory (second review case 2).
  task automatic case_double_clean(input int target, input int set, input int first_bit, input int second_bit);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] addresses[$];
    logic [1:0] status;
    logic [63:0] data;
    int errors;
    string name;
    name = choose(target == INJECT_DATA, "data double, Clean", "code double, Clean");
    a = line_address(72, set, ECC_BANK);
    b = line_address(73, set, ECC_BANK);
    clear_errors();
    arm(target, 0, first_bit, second_bit, 1);
    errors = 0;
    for (int w = 0; w < 8; w++) begin
      load_outcome(0, a + 32'(8 * w), 0, status, data);
      errors += status == 2'd1;
      addresses.push_back(a + 32'(8 * w));
      load_outcome(0, b + 32'(8 * w), 0, status, data);
      errors += status == 2'd1;
      addresses.push_back(b + 32'(8 * w));
    end
    expect_injected(name);
    if (errors != 1)
      fail($sformatf("%s: %0d Uncorrectable reads, 1 expected", name, errors));
    expect_counts(0, 1, name);
    expect_log(0, 0, 0, set, addresses, name);
    expect_flags(1, 0, name);
    for (int w = 0; w < 8; w++) begin
      load_expect(1, a + 32'(8 * w));
      load_expect(1, b + 32'(8 * w));
    end
    if (read_bursts[line_index(a)] + read_bursts[line_index(b)] != 3)
      fail($sformatf("%s: %0d fills, the bad line should be fetched again once", name, read_bursts[line_index(a)] + read_bursts[line_index(b)]));
    rollback();
    expect_flags(0, 0, {name, " after rollback"});
    passed(name);
  endtask

  // DATA, DOUBLE BIT, SPECULATIVE OR DIRTY LINE
  // Both lines are stored with full words after the injection is armed. One
  // of the two words goes bad, and it stays bad until a rollback (Speculative)
  // or until reset (Dirty, which also loses committed data).
  task automatic case_double_stored(input int set, input bit dirty);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] bad;
    logic [31:0] addresses[$];
    logic [1:0] status_a;
    logic [1:0] status_b;
    logic [63:0] data;
    string name;
    name = choose(dirty, "data double, Dirty", "data double, Speculative");
    a = word_address(74, set, ECC_BANK, 5);
    b = word_address(75, set, ECC_BANK, 5);
    addresses = '{a, b};
    load_expect(0, a);
    load_expect(0, b);
    clear_errors();
    arm(INJECT_DATA, 0, 3, 17, 1);
    store(3, a, random_word(), 8'hFF);
    store(3, b, random_word(), 8'hFF);
    expect_injected(name);
    if (dirty) begin
      memory_check_off = 1;
      commit();
    end
    load_outcome(1, a, 0, status_a, data);
    if (status_a == 2'd0 && data !== model_value(a))
      fail($sformatf("%s: load at %h returned %h", name, a, data));
    load_outcome(1, b, 0, status_b, data);
    if (status_b == 2'd0 && data !== model_value(b))
      fail($sformatf("%s: load at %h returned %h", name, b, data));
    if (status_a + status_b != 1)
      fail($sformatf("%s: statuses %0d and %0d, one Uncorrectable expected", name, status_a, status_b));
    bad = status_a == 2'd1 ? a : b;
    load_outcome(2, bad, 1, status_a, data);
    expect_counts(0, 2, name);
    expect_log(0, dirty, 0, set, addresses, name);
    expect_flags(1, dirty, name);
    if (dirty) begin
      restart();
      expect_flags(0, 0, {name, " after reset"});
      expect_counts(0, 0, {name, " after reset"});
    end else begin
      rollback();
      expect_flags(0, 0, {name, " after rollback"});
      load_expect(2, a);
      load_expect(2, b);
    end
    passed(name);
  endtask

  // TAG, SINGLE AND DOUBLE BIT IN A CLEAN SET
  // The fill of the second line writes the set's tag word with the error in
  // way 0's field, whichever line that way holds.
  task automatic case_tag_clean(input int set, input bit double);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] addresses[$];
    string name;
    name = choose(double, "tag double, Clean", "tag single");
    a = word_address(80, set, ECC_BANK, 1);
    b = word_address(81, set, ECC_BANK, 1);
    addresses = '{a, b};
    load_expect(0, a);
    clear_errors();
    arm(INJECT_TAG, 0, 4, 11, double);
    load_expect(0, b);
    expect_injected(name);
    load_expect(1, a);
    load_expect(1, b);
    expect_counts(!double, double, name);
    expect_log(1, 0, 0, set, addresses, name);
    expect_flags(0, 0, name);
    if (double && read_bursts[line_index(a)] + read_bursts[line_index(b)] != 3)
      fail($sformatf("%s: %0d fills, the invalidated way should be fetched again once", name, read_bursts[line_index(a)] + read_bursts[line_index(b)]));
    passed(name);
  endtask

  // TAG, DOUBLE BIT WITH A SPECULATIVE OR DIRTY LINE IN THE SET (DR-7)
  // Which way a fill takes is not specified, so way 0 holds either the stored
  // line or a Clean one. The outcome shows which, and each is checked: the
  // stored line lost (ckpt_error, or ckpt_lost when Dirty) and fetched again
  // from memory, or the Clean line dropped and the stored one kept. With the
  // stored line filled first, the second fill writes the tag word. With it
  // filled second, a third line replaces the first, so the stored line sits in
  // the other way. One of the two runs finds the stored line in way 0.
  task automatic case_tag_stored(input int set, input bit dirty, input bit stored_first);
    logic [31:0] stored;
    logic [31:0] first;
    logic [31:0] trigger;
    logic [31:0] addresses[$];
    logic [1:0] status;
    logic [63:0] data;
    logic [63:0] kept;
    logic [63:0] memory_value;
    bit lost_line;
    string name;
    name = "tag double, ";
    name = {name, choose(dirty, "Dirty", "Speculative")};
    name = {name, choose(stored_first, " filled first", " filled second")};
    stored = word_address(82, set, ECC_BANK, 1);
    first = word_address(83, set, ECC_BANK, 0);
    trigger = stored_first ? first : word_address(84, set, ECC_BANK, 0);
    memory_value = memory_read(word_index(stored));
    if (!stored_first)
      load_expect(0, first);
    store(1, stored, random_word(), 8'hFF);
    if (dirty)
      commit();
    kept = model_value(stored);
    clear_errors();
    arm(INJECT_TAG, 0, 4, 11, 1);
    load_expect(2, trigger);
    expect_injected(name);
    addresses = '{stored, trigger};
    load_outcome(0, stored, 0, status, data);
    idle_cycles(4);
    lost_line = dirty ? ckpt_lost === 1'b1 : ckpt_error === 1'b1;
    if (lost_line)
      $display("NOTE %s: way 0 held the stored line", name);
    else
      $display("NOTE %s: way 0 held the Clean line", name);
    if (status !== 2'd0)
      fail($sformatf("%s: replayed load answered Uncorrectable", name));
    else if (lost_line && data !== memory_value)
      fail($sformatf("%s: lost line read %h, memory holds %h", name, data, memory_value));
    else if (!lost_line && data !== kept)
      fail($sformatf("%s: kept line read %h, %h stored", name, data, kept));
    expect_counts(0, 1, name);
    expect_log(1, dirty && lost_line, 0, set, addresses, name);
    expect_flags(!dirty && lost_line, dirty && lost_line, name);
    if (lost_line)
      model_lose_line(stored);
    if (dirty)
      restart();
    else
      rollback();
    passed(name);
  endtask

  // SECOND REVIEW CASE 3
  // A load in flight when the commit request arrives finds a double error in
  // a Speculative line. The commit must be refused and rolled back, so that
  // the previous checkpoint stays usable.
  task automatic case_error_in_commit(input int set);
    logic [31:0] a;
    logic [31:0] b;
    int first;
    int second;
    bit failed;
    a = word_address(86, set, ECC_BANK, 6);
    b = word_address(87, set, ECC_BANK, 6);
    load_expect(0, a);
    load_expect(0, b);
    clear_errors();
    arm(INJECT_DATA, 0, 3, 17, 1);
    store(3, a, random_word(), 8'hFF);
    store(3, b, random_word(), 8'hFF);
    expect_injected("error in a commit");
    issue(1, 0, a, 0, 0, 0, first);
    expect_outcome(1, 1, 0, 0);
    issue(1, 0, b, 0, 0, 0, second);
    expect_outcome(1, 1, 0, 0);
    while (outstanding[1].size() < 2 && !answer_status.exists(first))
      @(posedge clk);
    checkpoint(0, 0, failed);
    if (answer_status[first] + answer_status[second] != 1)
      fail("error in a commit: one of the two loads should be Uncorrectable");
    if (!failed)
      fail("commit with an Uncorrectable load in its drain was not refused");
    else
      passed("second review case 3");
    expect_flags(0, 0, "error in a commit");
    load_expect(2, a);
    load_expect(2, b);
  endtask

  // ERROR LOG CLEAR
  // Only a write of ERROR_LOG with bit 31 set clears the log. Writes of bit 31
  // elsewhere, and of ERROR_LOG without it, must leave the entry and the counts.
  task automatic case_log_clear(input int set, input logic [31:0] addresses[$]);
    string name;
    name = "log clear";
    write_register(REG_UNMAPPED, 32'hFFFF_FFFF);
    write_register(REG_COUNTER_CLEAR, 32'h8000_0000);
    write_register(REG_ERROR_LOG, 32'h7FFF_FFFF);
    expect_counts(1, 0, {name, ", other writes"});
    expect_log(0, 0, 1, set, addresses, {name, ", other writes"});
    write_register(REG_ERROR_LOG, 32'h8000_0000);
    expect_register(REG_ERROR_LOG, 32'h8000_0000, 32'h0, {name, ": ERROR_LOG after its clear"});
    expect_counts(1, 0, {name, ", log cleared"});
    write_register(REG_COUNTER_CLEAR, 32'h1);
    expect_counts(0, 0, {name, ", counters cleared"});
    passed(name);
  endtask

  // WRITE STROBES AND UNMAPPED READS
  // A byte lane whose strobe is low keeps its value, so a clear or an arm whose
  // bit lies in such a lane does nothing. Unmapped addresses read as zero after
  // a write of all ones.
  localparam logic [31:0] INJECT_FIELDS = 32'h001F_FFFE;          // every field set, bit 0 clear
  localparam logic [11:0] unmapped_registers[5] = '{12'h00C, 12'h024, 12'h048, 12'h0FC, 12'hFFC};

  task automatic case_write_strobes(input int set, input logic [31:0] addresses[$]);
    string name;
    name = "write strobes";
    write_register(REG_INJECT, INJECT_FIELDS);
    write_register_strobed(REG_INJECT, 32'h0, 4'b0001);
    expect_register(REG_INJECT, 32'hFFFFFFFF, 32'h001F_FF00, {name, ": INJECT after a write of byte 0"});
    write_register_strobed(REG_INJECT, 32'hFFFF_FFFF, 4'b1110);
    expect_register(REG_INJECT, 32'hFFFFFFFF, 32'h001F_FF00, {name, ": INJECT after a write of bytes 1 to 3"});
    write_register_strobed(REG_INJECT, 32'h0, 4'b0110);
    expect_register(REG_INJECT, 32'hFFFFFFFF, 32'h0, {name, ": INJECT after a write of bytes 1 and 2"});
    write_register_strobed(REG_INJECT, 32'hFFFF_FFFE, 4'b1101);
    expect_register(REG_INJECT, 32'hFFFFFFFF, 32'h001F_00FE, {name, ": INJECT after a write of bytes 0, 2 and 3"});
    write_register(REG_INJECT, 32'h0);
    write_register_strobed(REG_COUNTER_CLEAR, 32'hFFFF_FFFF, 4'b1110);
    write_register_strobed(REG_ERROR_LOG, 32'hFFFF_FFFF, 4'b0111);
    expect_counts(1, 0, {name, ", clears without their byte"});
    expect_log(0, 0, 1, set, addresses, {name, ", clears without their byte"});
    foreach (unmapped_registers[i]) begin
      write_register(unmapped_registers[i], 32'hFFFF_FFFF);
      expect_register(unmapped_registers[i], 32'hFFFFFFFF, 32'h0, $sformatf("unmapped register %h", unmapped_registers[i]));
    end
    passed(name);
  endtask

  // ERRORS IN A VICTIM
  // Both lines of a set are stored after the injection is armed, so the line
  // in way 0 holds the flip in word 2. A store to the first replacement keeps
  // it from being chosen again, so two misses evict both stored lines, and
  // the read-out of the victim finds the error. A single error is corrected
  // on its way out, which the check of memory writes sees. A double error in a
  // Speculative victim travels to the victim buffer with its code and comes
  // back with the line. One in a Dirty victim reaches memory and loses
  // committed data.
  task automatic evict_stored_pair(input int set);
    load_expect(1, line_address(78, set, ECC_BANK));
    store(1, line_address(78, set, ECC_BANK) + 8, random_word(), 8'hFF);
    load_expect(1, line_address(79, set, ECC_BANK));
  endtask

  task automatic case_victim_error(input int set, input bit double, input bit dirty);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] addresses[$];
    logic [1:0] status_a;
    logic [1:0] status_b;
    logic [63:0] data;
    string name;
    name = {choose(double, "victim double, ", "victim single, "), choose(dirty, "Dirty", "Speculative")};
    a = word_address(76, set, ECC_BANK, 2);
    b = word_address(77, set, ECC_BANK, 2);
    addresses = '{a, b};
    load_expect(0, a);
    load_expect(0, b);
    clear_errors();
    arm(INJECT_DATA, 0, 9, 20, double);
    store(3, a, random_word(), 8'hFF);
    store(3, b, random_word(), 8'hFF);
    expect_injected(name);
    if (dirty) begin
      memory_check_off = double;
      commit();
    end
    evict_stored_pair(set);
    expect_counts(!double, double, name);
    expect_log(0, double && dirty, 0, set, addresses, name);
    expect_flags(double && !dirty, double && dirty, name);
    if (double && dirty) begin
      restart();
    end else if (double) begin
      load_outcome(2, a, 0, status_a, data);
      if (status_a == 2'd0 && data !== model_value(a))
        fail($sformatf("%s: load at %h returned %h", name, a, data));
      load_outcome(2, b, 0, status_b, data);
      if (status_b == 2'd0 && data !== model_value(b))
        fail($sformatf("%s: load at %h returned %h", name, b, data));
      if (status_a + status_b != 1)
        fail($sformatf("%s: statuses %0d and %0d after the refill, one Uncorrectable expected", name, status_a, status_b));
      load_outcome(2, status_a == 2'd1 ? a : b, 1, status_a, data);
      rollback();
      expect_flags(0, 0, {name, " after rollback"});
      load_expect(2, a);
      load_expect(2, b);
    end else begin
      load_expect(2, a);
      load_expect(2, b);
      rollback();
    end
    passed(name);
  endtask

  // INJECTION TARGET
  // An armed injection waits for a write into its own macro. Fills in the
  // other three banks write their tag, data and code macros first and must
  // leave it armed, and so must a store into the other way of its bank. Two
  // banks share each pipeline and its engine, so every bank is a target once.
  task automatic expect_armed(input string name);
    logic [31:0] data;
    read_register(REG_INJECT, data);
    if (data[0] !== 1'b1)
      fail($sformatf("%s: injection taken by a write into another macro", name));
    else
      passed("injection target");
  endtask

  task automatic case_injection_target(input int bank, input int set);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] addresses[$];
    string name;
    a = word_address(92, set, bank, 0);
    b = line_address(93, set, bank);

    // tag of the bank
    name = $sformatf("tag injection into bank %0d", bank);
    clear_errors();
    write_register(REG_INJECT, inject_word(INJECT_TAG, bank, 0, 4, 0, 0));
    for (int other = 0; other < 4; other++)
      if (other != bank)
        load_expect(other, line_address(90, set, other));
    expect_armed(name);
    load_expect(bank, a);
    expect_injected(name);
    load_expect(bank, a);
    expect_counts(1, 0, name);
    expect_log(1, 0, 0, set, '{a}, name, bank);

    // data of way 1
    name = $sformatf("data injection into bank %0d, way 1", bank);
    clear_errors();
    write_register(REG_INJECT, inject_word(INJECT_DATA, bank, 1, 40, 0, 0));
    for (int other = 0; other < 4; other++)
      if (other != bank)
        load_expect(other, line_address(91, set, other));
    store(bank, a, random_word(), 8'hFF);
    expect_armed(name);
    for (int w = 0; w < 8; w++) begin
      load_expect(bank, b + 32'(8 * w));
      addresses.push_back(b + 32'(8 * w));
    end
    expect_injected(name);
    expect_counts(1, 0, name);
    expect_log(0, 0, 1, set, addresses, name, bank);
    rollback();
    expect_flags(0, 0, name);
    passed(name);
  endtask

  // MERGES INTO A WORD WITH AN ERROR
  // Full-word stores put the flip into the line of way 0, then two sub-word
  // stores merge into that word of both lines back to back. The first merge
  // finds the error. Its code is encoded beside the check, so a wrong code
  // shows as a second error at the next merge or at the loads after it.
  task automatic case_merge_error(input int target, input int set, input int first_bit, input int second_bit,
                                  input bit double, input logic [7:0] first_enables, input logic [7:0] second_enables,
                                  input int first_tag = 90, input int bank = ECC_BANK);
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] addresses[$];
    int ids[$];
    int id;
    int failed;
    logic [1:0] status;
    logic [63:0] data;
    string name;
    name = $sformatf("merge, %s bit %0d%s, enables %h then %h", choose(target == INJECT_DATA, "data", "code"),
                     first_bit, choose(double, " and more", ""), first_enables, second_enables);
    a = word_address(first_tag, set, bank, 4);
    b = word_address(first_tag + 1, set, bank, 4);
    addresses = '{a, b};
    load_expect(0, a);
    load_expect(0, b);
    clear_errors();
    write_register(REG_INJECT, inject_word(target, bank, 0, first_bit, second_bit, double));
    store(3, a, random_word(), 8'hFF);
    store(3, b, random_word(), 8'hFF);
    expect_injected(name);

    foreach (addresses[i]) begin
      issue(1, 1, addresses[i], random_word(), first_enables, 0, id);
      expect_outcome(1, double, 0, 0);
      ids.push_back(id);
      issue(1, 1, addresses[i], random_word(), second_enables, 0, id);
      expect_outcome(1, double, 0, 0);
      ids.push_back(id);
    end
    failed = 0;
    foreach (ids[i]) begin
      wait_answer(ids[i]);
      failed += answer_status[ids[i]] == 2'd1;
    end

    if (!double) begin
      load_expect(2, a);
      load_expect(2, b);
      expect_counts(1, 0, name);
      expect_log(0, 0, 0, set, addresses, name, bank);
      expect_flags(0, 0, name);
    end else begin
      if (failed != 2 || answer_status[ids[0]] != answer_status[ids[1]])
        fail($sformatf("%s: %0d Uncorrectable merges, the two into the bad word expected", name, failed));
      load_outcome(2, answer_status[ids[0]] == 2'd1 ? a : b, 1, status, data);
      expect_counts(0, 3, name);
      expect_log(0, 0, 0, set, addresses, name, bank);
      expect_flags(1, 0, name);
      rollback();
      expect_flags(0, 0, {name, " after rollback"});
      load_expect(2, a);
      load_expect(2, b);
    end
    passed("merge into a word with an error");
  endtask

  task automatic merge_errors();
    case_merge_error(INJECT_DATA, 18, 3, 0, 0, 8'h02, 8'h24);
    case_merge_error(INJECT_DATA, 19, 12, 0, 0, 8'h02, 8'h81);
    case_merge_error(INJECT_DATA, 20, 50, 0, 0, 8'h02, 8'h18);
    case_merge_error(INJECT_DATA, 21, 45, 0, 0, 8'h81, 8'h20);
    case_merge_error(INJECT_CODE, 22, 2, 0, 0, 8'h02, 8'h10);
    case_merge_error(INJECT_CODE, 23, 9, 0, 0, 8'h10, 8'h03);
    case_merge_error(INJECT_DATA, 24, 3, 17, 1, 8'h02, 8'h40);
  endtask

  // The merged code takes the syndrome of a corrected bit in a kept byte through one term for
  // each bit of the half, so a term that is lost shows only when the error sits on its own bit.
  // Each data bit is flipped once in a byte that both merges keep, in a set that no other case of
  // this run uses: sets 25 to 63 of this bank, then sets 25 to 49 of the other bank of the same
  // pipeline while PIPELINES is 2. Each case is committed, so that the next one starts with no
  // Speculative line.
  task automatic merge_bit_sweep();
    int set;
    int byte_number;
    for (int bit_number = 0; bit_number < 64; bit_number++) begin
      set = 25 + bit_number % 39;
      byte_number = bit_number / 8;
      case_merge_error(INJECT_DATA, set, bit_number, 0, 0, 8'(1 << ((byte_number + 1) % 8)),
                       8'((1 << ((byte_number + 3) % 8)) | (1 << ((byte_number + 6) % 8))), 92,
                       bit_number < 39 ? ECC_BANK : ECC_BANK + 2);
      commit();
    end
  endtask

  task automatic test_ecc();
    watchdog_cycles = 30000;
    case_single_word(INJECT_DATA, 0, 1, 9);
    case_single_word(INJECT_CODE, 0, 2, 2);
    case_single_word(INJECT_DATA, 1, 14, 40);
    case_write_strobes(14, '{word_address(70, 14, ECC_BANK, 3), word_address(71, 14, ECC_BANK, 3)});
    case_log_clear(14, '{word_address(70, 14, ECC_BANK, 3), word_address(71, 14, ECC_BANK, 3)});
    case_double_clean(INJECT_DATA, 3, 3, 17);
    case_double_clean(INJECT_CODE, 4, 2, 5);
    case_double_stored(5, 0);
    case_tag_clean(6, 0);
    case_tag_clean(7, 1);
    case_tag_stored(8, 0, 1);
    case_tag_stored(9, 0, 0);
    case_error_in_commit(10);
    case_tag_stored(11, 1, 1);
    case_tag_stored(12, 1, 0);
    case_double_stored(13, 1);
    case_victim_error(15, 0, 1);
    case_victim_error(16, 1, 0);
    case_victim_error(17, 1, 1);
    for (int bank = 0; bank < 4; bank++)
      case_injection_target(bank, 20 + bank);
    watchdog_cycles = cycle + 20000;
    merge_errors();
    watchdog_cycles = cycle + 64 * 1000;
    merge_bit_sweep();
  endtask


  // AXI BACKPRESSURE AND ERROR RESPONSES
  task automatic random_phase(input int cycles, input int sets);
    longint end_cycle;
    end_cycle = cycle + cycles;
    fork
      random_port(0, end_cycle, sets, 4, 40);
      random_port(1, end_cycle, sets, 4, 40);
      random_port(2, end_cycle, sets, 4, 40);
      random_port(3, end_cycle, sets, 4, 40);
      random_checkpoints(end_cycle);
    join
    wait_ports_idle();
  endtask

  // Three ports wait for one fill that gets an error response. Each is
  // answered Uncorrectable, the store changes nothing, the line is not
  // installed, and ckpt_error asks for a rollback.
  task automatic case_fill_error();
    logic [31:0] line;
    logic [31:0] neighbour;
    int id;
    line = line_address(90, 60, 0);
    neighbour = line_address(95, 60, 2);
    load_expect(3, neighbour);
    fill_error_lines.push_back(line_index(line));
    issue(0, 0, line, 0, 0, 0, id);
    expect_outcome(0, 0, 1, 1);
    issue(1, 0, line + 8, 0, 0, 0, id);
    expect_outcome(1, 0, 1, 1);
    issue(2, 1, line + 16, random_word(), 8'hFF, 0, id);
    expect_outcome(2, 0, 1, 1);
    // Hits of port 3 in the bank that shares the pipeline are still in flight
    // when the failed fill ends, so the engine waits for them before answering.
    for (int i = 0; i < 80; i++)
      issue(3, 0, neighbour + 32'(8 * (i % 8)), 0, 0, 0, id);
    wait_ports_idle();
    expect_flags(1, 0, "fill error");
    load_expect(3, line + 16);
    if (read_bursts[line_index(line)] != 2)
      fail($sformatf("line with a failed fill fetched %0d times, 2 expected", read_bursts[line_index(line)]));
    else
      passed("failed fill not installed");
    rollback();
    expect_flags(0, 0, "fill error after rollback");
  endtask

  // A Dirty line is evicted and its write is answered SLVERR, which loses
  // committed data until rst_n.
  task automatic case_write_error();
    logic [31:0] line;
    line = line_address(91, 61, 1);
    store(0, line, random_word(), 8'hFF);
    store(0, line_address(92, 61, 1), random_word(), 8'hFF);
    commit();
    write_errors_pending = 1;
    load_expect(1, line_address(93, 61, 1));
    load_expect(1, line_address(94, 61, 1));
    repeat (500) begin
      if (write_errors_pending == 0)
        break;
      @(posedge clk);
    end
    if (write_errors_pending != 0)
      fail("no write reached memory");
    expect_flags(0, 1, "write error");
    restart();
    expect_flags(0, 0, "write error after reset");
    passed("write error");
  endtask

  task automatic test_axi();
    watchdog_cycles = 30000;

    // HEAVY BACKPRESSURE
    ar_ready_percent = 25;
    r_valid_percent = 35;
    aw_ready_percent = 20;
    w_ready_percent = 35;
    b_valid_percent = 25;
    read_latency_min = 2;
    read_latency_max = 90;
    random_phase(5000, 1);
    commit();

    // ERROR RESPONSES
    ar_ready_percent = 80;
    r_valid_percent = 80;
    aw_ready_percent = 80;
    w_ready_percent = 80;
    b_valid_percent = 80;
    read_latency_min = 4;
    read_latency_max = 20;
    case_fill_error();
    case_write_error();

    // RANDOM FILL ERRORS
    // A request on a line whose fill failed may be answered Uncorrectable, and
    // a commit may then be refused.
    fill_error_percent = 5;
    random_phase(3000, 2);
    fill_error_percent = 0;
    rollback();
    failed_fill_lines.delete();
    random_phase(1000, 2);
    commit();
    expect_flags(0, 0, "after the error phases");
  endtask

  // RESETS
  localparam logic [31:0] INJECT_PATTERN = 32'h000A_5A5E;         // bit 0 clear, so nothing is armed

  task automatic control_traffic(input longint end_cycle);
    logic [31:0] data;
    bit done;
    while (cycle < end_cycle) begin
      control.read(REG_HITS, data, done);
      control.write(REG_INJECT, INJECT_PATTERN, done);
    end
  endtask

  task automatic core_reset_in_traffic();
    longint end_cycle;
    logic [63:0] data;
    int id;
    end_cycle = cycle + 2500;
    write_register(REG_INJECT, INJECT_PATTERN);
    w_ready_percent = 40;
    aw_ready_percent = 60;
    fork
      random_port(0, end_cycle, 1, 4, 50);
      random_port(1, end_cycle, 1, 4, 50);
      random_port(2, end_cycle, 1, 4, 50);
      random_port(3, end_cycle, 1, 4, 50);
      random_checkpoints(end_cycle);
      begin
        repeat (300)
          @(posedge clk);
        commit();
        while (!(m_axi_wvalid && m_axi_wready && !m_axi_wlast) && cycle < end_cycle - 400)
          @(posedge clk);
        @(negedge clk);
        rst_n = 0;
        flush_ports();
        repeat (4)
          @(posedge clk);
        flush_ports();
        @(negedge clk);
        rst_n = 1;
        issue(0, 0, line_address(1, 3, 0), 0, 0, 0, id);
        wait_answer(id);
        passed("access after a core reset");
      end
    join
    wait_ports_idle();
    w_ready_percent = 100;
    aw_ready_percent = 100;
    commit();
    expect_register(REG_INJECT, 32'hFFFFFFFF, INJECT_PATTERN, "INJECT after a core reset");
    expect_register(REG_ERROR_LOG, 32'hFFFFFFFF, 0, "ERROR_LOG after a core reset");
    expect_counters("after a core reset");
  endtask

  // A control reset alone must leave the cache running (second review case 4).
  task automatic control_reset_in_traffic();
    longint end_cycle;
    logic [31:0] data;
    bit done;
    int commits_before;
    end_cycle = cycle + 1500;
    commits_before = commits_applied;
    fork
      random_port(0, end_cycle, 2, 4, 40);
      random_port(1, end_cycle, 2, 4, 40);
      random_port(2, end_cycle, 2, 4, 40);
      random_port(3, end_cycle, 2, 4, 40);
      random_checkpoints(end_cycle);
      begin
        fork
          control_traffic(cycle + 500);
          begin
            idle_cycles(257);
            reset_control(4);
          end
        join
        control.read(REG_ID, data, done);
        if (!done || data !== ID_VALUE)
          fail($sformatf("first read after a control reset gave %h", data));
        else
          passed("access after a control reset");
      end
    join
    wait_ports_idle();
    expect_counters("after a control reset");
  endtask

  task automatic tap_reset_in_traffic();
    logic [63:0] idcode;
    longint end_cycle;
    end_cycle = cycle + 800;
    fork
      random_port(0, end_cycle, 2, 4, 40);
      random_port(1, end_cycle, 2, 4, 40);
      random_checkpoints(end_cycle);
      begin
        tap.shift_ir(tap.IR_BYPASS);
        reset_tap(3);
        tap.idle(4);
        tap.shift_dr(0, 32, idcode);
        if (idcode[31:0] !== IDCODE_VALUE)
          fail($sformatf("IDCODE after a TAP reset reads %h", idcode[31:0]));
        else
          passed("access after a TAP reset");
      end
    join
    wait_ports_idle();
  endtask

  // Resets at their minimum length, alone and together, starting in each
  // cycle of a control write. Afterwards the control port and the cache must
  // both answer at once.
  task automatic reset_in_transfer(input int offset, input int which);
    logic [31:0] data;
    bit done;
    int id;
    fork
      control.write(REG_INJECT, INJECT_PATTERN, done);
      begin
        repeat (offset)
          @(posedge cfg_clk);
        #(period_ns * 0.3);
        if (which != 1)
          cfg_rst_n = 0;
        if (which != 0) begin
          rst_n = 0;
          flush_ports();
        end
        repeat (4)
          @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        repeat (4)
          @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1;
      end
    join
    issue(0, 0, word_address(5, 9, 2, 1), 0, 0, 0, id);
    control.read(REG_ID, data, done);
    if (!done || data !== ID_VALUE)
      fail($sformatf("reset %0d at offset %0d: ID read %h", which, offset, data));
    wait_answer(id);
    store(0, word_address(5, 9, 2, 0), random_word(), 8'h3C);
    load_expect(1, word_address(5, 9, 2, 0));
    expect_register(REG_INJECT, 32'hFFFFFFFF, which == 1 ? INJECT_PATTERN : 32'h0, $sformatf("INJECT after reset %0d at offset %0d", which, offset));
    write_register(REG_INJECT, 0);
    passed("minimum-length resets");
  endtask

  // RESETS IN SCAN MODE
  // Scan mode bypasses the reset synchronizers, so each reset must act while
  // its pin is low even though the synchronizer has let go by the time scan
  // mode ends. scan_mode also moves the control logic onto clk, so it changes
  // only in a cycle where clk and cfg_clk are both low, which gives the clock
  // mux no edge.
  task automatic set_scan_mode(input bit level);
    @(negedge clk);
    if (cfg_clk !== 1'b0)
      @(negedge clk);
    scan_mode = level;
  endtask

  task automatic scan_mode_resets();
    logic [31:0] commits;
    write_register(REG_INJECT, INJECT_PATTERN);
    commit();
    read_register(REG_COMMITS, commits);
    if (commits == 0)
      fail("COMMITS reads 0 before the scan-mode resets");
    idle_cycles(8);
    set_scan_mode(1);
    idle_cycles(4);
    @(negedge clk);
    cfg_rst_n = 0;
    rst_n = 0;
    flush_ports();
    idle_cycles(4);
    @(negedge clk);
    cfg_rst_n = 1;
    rst_n = 1;
    idle_cycles(8);
    set_scan_mode(0);
    idle_cycles(8);
    expect_register(REG_INJECT, 32'hFFFFFFFF, 32'h0, "INJECT after a control reset in scan mode");
    expect_register(REG_COMMITS, 32'hFFFFFFFF, 32'h0, "COMMITS after a core reset in scan mode");
    load_expect(0, word_address(6, 9, 2, 1));
    passed("resets in scan mode");
  endtask

  task automatic test_reset();
    watchdog_cycles = 20000;
    r_valid_percent = 80;
    control.ready_delay_max = 2;
    core_reset_in_traffic();
    control_reset_in_traffic();
    tap_reset_in_traffic();
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 6; offset++)
        reset_in_transfer(offset, which);
    scan_mode_resets();
    commit();
  endtask

  // MEMORY BIST THROUGH THE TAP
  // Fields of the MBIST register as captured.
  localparam int MBIST_RUNNING = 1;
  localparam int MBIST_DONE = 2;
  localparam int MBIST_PASSED = 3;
  localparam int MBIST_REFUSED = 4;

  task automatic bist_request();
    logic [63:0] captured;
    tap.shift_ir(tap.IR_MBIST);
    tap.shift_dr(64'h1, 26, captured);
  endtask

  task automatic bist_wait(output logic [25:0] result);
    logic [63:0] captured;
    int polls;
    tap.idle(20);
    polls = 0;
    do begin
      tap.shift_dr(64'h0, 26, captured);
      polls++;
      if (polls > 400) begin
        fail("BIST never reported done");
        finish_run();
      end
    end while (!(captured[MBIST_DONE] && !captured[MBIST_RUNNING]));
    result = captured[25:0];
  endtask

  task automatic bist_refused(input string name);
    logic [25:0] result;
    bist_request();
    bist_wait(result);
    if (!result[MBIST_REFUSED] || result[MBIST_PASSED])
      fail($sformatf("%s: BIST start not refused, register %h", name, result));
    else
      passed("BIST start refused");
    expect_register(REG_STATUS, 32'h38, 32'h20, {name, ": STATUS"});
  endtask

  task automatic test_bist();
    logic [63:0] captured;
    logic [25:0] result;
    logic [31:0] status;
    longint end_cycle;
    bit running_seen;
    bit previous_running;
    logic [3:0] ready_sample;
    int id;
    int slow_id;
    bit mid_run_checked;
    watchdog_cycles = 60000;

    // IDCODE AND BYPASS
    tap.reset_by_tms();
    tap.shift_dr(0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h", captured[31:0]));
    else
      passed("IDCODE");
    tap.shift_ir(tap.IR_BYPASS);
    tap.shift_dr(64'hA5, 9, captured);
    if (captured[8:1] !== 8'hA5 || captured[0] !== 1'b0)
      fail($sformatf("BYPASS shifted %h", captured[8:0]));
    else
      passed("BYPASS");

    // PAUSED SHIFTS
    tap.shift_ir_paused(tap.IR_IDCODE, 2);
    tap.shift_dr_paused(0, 32, 13, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE through Pause-DR reads %h", captured[31:0]));
    else
      passed("paused shifts");
    tap.shift_ir_paused(tap.IR_BYPASS, 0);
    tap.shift_dr_paused(64'h5A, 9, 4, captured);
    if (captured[8:1] !== 8'h5A || captured[0] !== 1'b0)
      fail($sformatf("BYPASS through Pause-DR shifted %h", captured[8:0]));
    else
      passed("paused shifts");

    // REFUSED IN MID-TRAFFIC AND WITH DIRTY LINES (DR-8)
    end_cycle = cycle + 2500;
    fork
      random_port(0, end_cycle, 2, 4, 40);
      random_port(1, end_cycle, 2, 4, 40);
      random_port(2, end_cycle, 2, 4, 40);
      random_port(3, end_cycle, 2, 4, 40);
      random_checkpoints(end_cycle);
      begin
        idle_cycles(300);
        bist_refused("start in mid-traffic");
      end
    join
    wait_ports_idle();
    commit();
    bist_refused("start with Dirty lines");

    // RUN ON A CLEAN CACHE
    // The ports stay closed during the run, a TAP reset alone leaves it
    // going, and every line is Invalid afterwards. A slow fill is still out
    // when the start arrives, so the run waits for it to go quiet.
    restart();
    for (int b = 0; b < 4; b++)
      load_expect(b, line_address(3, 7, b));
    wait_ports_idle();
    read_latency_min = 600;
    read_latency_max = 600;
    issue(2, 0, line_address(4, 7, 2), 0, 0, 0, slow_id);
    while (outstanding[2].size() == 0)
      @(posedge clk);
    bist_request();
    issue(1, 0, line_address(3, 7, 1) + 8, 0, 0, 0, id);
    // Ready is sampled between two STATUS reads that both show the run, so
    // that the run surely covers the sample.
    running_seen = 0;
    mid_run_checked = 0;
    status = 0;
    do begin
      ready_sample = core_req_ready;
      previous_running = status[STATUS_BIST_RUNNING];
      read_register(REG_STATUS, status);
      if (status[STATUS_BIST_RUNNING]) begin
        running_seen = 1;
        if (previous_running && ready_sample !== 4'b0)
          fail($sformatf("core_req_ready %b during a BIST run", ready_sample));
        // The request stays pending at the TAP, with no result, until the run ends.
        if (previous_running && !mid_run_checked) begin
          tap.shift_dr(64'h0, 26, captured);
          mid_run_checked = 1;
          if (captured[MBIST_RUNNING] !== 1'b1 || captured[MBIST_DONE] !== 1'b0)
            fail($sformatf("MBIST register %h in mid-run, running without a result expected", captured[25:0]));
          else
            passed("BIST run");
        end
      end
      if (running_seen && !reset_edges && cycle % 4096 < 16) begin
        reset_tap(3);
        tap.idle(4);
        tap.shift_ir(tap.IR_MBIST);
      end
    end while (!(running_seen && !status[STATUS_BIST_RUNNING]) && cycle < watchdog_cycles - 2000);
    if (!running_seen)
      fail("STATUS never showed the BIST running");
    read_latency_min = 6;
    read_latency_max = 6;
    if (!answer_status.exists(slow_id))
      fail("the fill that was out at the BIST start was not answered before the run ended");
    bist_wait(result);
    if (!result[MBIST_PASSED] || result[MBIST_REFUSED] || result[25:5] !== 21'd0)
      fail($sformatf("BIST on a clean cache: register %h", result));
    else
      passed("BIST run");
    expect_register(REG_STATUS, 32'h38, 32'h10, "STATUS after the run");
    expect_register(REG_BIST_FAILS, 32'h1FFFFF, 0, "BIST_FAILS");
    wait_answer(id);

    // TRAFFIC AFTER THE RUN
    load_expect(2, line_address(4, 7, 2));
    if (read_bursts[line_index(line_address(4, 7, 2))] < 2)
      fail($sformatf("line %h still valid after the BIST run", line_address(4, 7, 2)));
    for (int b = 0; b < 4; b++) begin
      load_expect(b, line_address(3, 7, b));
      if (read_bursts[line_index(line_address(3, 7, b))] < 2)
        fail($sformatf("line %h still valid after the BIST run", line_address(3, 7, b)));
    end
    end_cycle = cycle + 800;
    fork
      random_port(0, end_cycle, 2, 4, 40);
      random_port(1, end_cycle, 2, 4, 40);
      random_port(2, end_cycle, 2, 4, 40);
      random_port(3, end_cycle, 2, 4, 40);
      random_checkpoints(end_cycle);
    join
    wait_ports_idle();
    commit();
  endtask

  // PROTOCOL MODEL COUNTEREXAMPLES
  // Each case replays a trace that the protocol models found with one of
  // their rules taken out. Lines X, Y and Z share one set of bank 0.

  // Fetch under a rollback: a store misses on Y, which sits Speculative in
  // the victim buffer, and a rollback starts while Y is fetched back. Bank 1
  // evicts a Speculative line at the same time, which may take the entry
  // that the rollback frees. The rollback is raised at each offset 0 to 7.
  task automatic case_fetch_under_rollback();
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] w;
    int id;
    bit failed;
    for (int d = 0; d < 8; d++) begin
      x = line_address(300, 16 + d, 0);
      y = line_address(301, 16 + d, 0);
      w = line_address(302, 16 + d, 0);
      store(1, y, random_word(), 8'hFF);
      store(1, w, random_word(), 8'hFF);
      load_expect(0, x);
      store(2, line_address(303, 16 + d, 1), random_word(), 8'hFF);
      store(2, line_address(304, 16 + d, 1), random_word(), 8'hFF);
      issue(0, 1, y + 8, random_word(), 8'hFF, 0, id);
      issue(2, 0, line_address(305, 16 + d, 1), 0, 0, 0, id);
      idle_cycles(d);
      checkpoint(1, 0, failed);
      wait_ports_idle();
      load_expect(3, y);
      load_expect(3, y + 8);
      load_expect(3, w);
      load_expect(3, x);
      load_expect(3, line_address(303, 16 + d, 1));
      load_expect(3, line_address(304, 16 + d, 1));
    end
    passed("model case fetch under a rollback");
  endtask

  // Error before an early commit: the set holds X and Y Speculative, one
  // of them with a double error, and the full victim buffer holds Z. Loads of
  // X and Y, a store to Z and a commit request follow each other. If the
  // error is found before Z's miss parks, the commit must become a rollback
  // that commits nothing early. If the park comes first, the victims are
  // committed early and the error loses the checkpoint.
  task automatic case_error_before_early_commit();
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    int id;
    bit failed;
    bit lost;
    x = word_address(310, 26, 0, 2);
    y = word_address(311, 26, 0, 2);
    z = word_address(312, 26, 0, 2);
    fill_victim_buffer(0, 0, 27, 320, 7);
    store(0, z, random_word(), 8'hFF);
    store(0, word_address(313, 26, 0, 0), random_word(), 8'hFF);
    store(0, word_address(314, 26, 0, 0), random_word(), 8'hFF);
    store(0, x, random_word(), 8'hFF);
    store(0, y, random_word(), 8'hFF);
    write_register(REG_INJECT, inject_word(INJECT_DATA, 0, 0, 3, 17, 1));
    store(3, x, random_word(), 8'hFF);
    store(3, y, random_word(), 8'hFF);
    expect_injected("error before an early commit");
    issue(1, 0, x, 0, 0, 0, id);
    expect_outcome(1, 1, 0, 0);
    issue(2, 0, y, 0, 0, 0, id);
    expect_outcome(2, 1, 0, 0);
    issue(0, 1, z, random_word(), 8'hFF, 1, id);
    checkpoint(0, 0, failed);
    lost = ckpt_lost === 1'b1;
    $display("NOTE error before an early commit: ckpt_failed %0d, ckpt_lost %0d", failed, lost);
    if (failed == lost)
      fail("error before an early commit: exactly one of ckpt_failed and ckpt_lost expected");
    else
      passed("model case error before an early commit");
    wait_ports_idle();
    if (lost) begin
      memory_check_off = 1;
      restart();
    end else begin
      check_lines(2, 0, 27, 320, 7);
      load_expect(2, z);
      rollback();
    end
  endtask

  // Drop rule after the apply: ckpt_req stays high after a rollback's
  // ckpt_ack while ports 0 and 1 store in the new epoch and a miss evicts
  // one of their Speculative lines. Those stores must survive.
  task automatic case_drop_rule_after_apply();
    logic [31:0] x;
    logic [31:0] y;
    logic [31:0] z;
    bit failed;
    int id;
    x = line_address(330, 28, 0);
    y = line_address(331, 28, 0);
    z = line_address(332, 28, 0);
    fork
      checkpoint(1, 30, failed);
      begin
        while (ckpt_ack !== 1'b1)
          @(posedge clk);
        issue(0, 1, z, random_word(), 8'hFF, 0, id);
        issue(1, 1, y + 8, random_word(), 8'hFF, 0, id);
        issue(1, 0, x, 0, 0, 0, id);
        wait_answer(id);
      end
    join
    wait_ports_idle();
    load_expect(2, y + 8);
    load_expect(2, z);
    commit();
    load_expect(2, y + 8);
    passed("model case drop rule after the apply");
  endtask

  // Sub-word write one cycle late: a sub-word store and a load of the same
  // word from one port meet at the data macro if the write is late. Loads
  // from another port follow at each offset, where either order is legal.
  task automatic case_subword_then_load();
    logic [31:0] y;
    int id;
    y = line_address(340, 29, 2);
    load_expect(0, y);
    for (int i = 0; i < 8; i++) begin
      issue(1, 1, y + 32'(8 * (i % 2) * 4 + 8), random_word(), random_enables(), 0, id);
      issue(1, 0, y + 32'(8 * (i % 2) * 4 + 8), 0, 0, 0, id);
      issue(1, 0, y + 32'(8 * (i % 2) * 4 + 8), 0, 0, 0, id);
      issue(0, 0, y + 32'(8 * (i % 2) * 4 + 8), 0, 0, i, id);
      wait_ports_idle();
    end
    passed("model case sub-word write");
  endtask

  // Share room: three requests of one port to missing lines of one bank in
  // successive cycles, beside another port's hits there.
  task automatic case_share_room();
    int id;
    load_expect(1, line_address(350, 30, 3));
    for (int i = 0; i < 3; i++)
      issue(0, i % 2, line_address(351 + i, 31 + i, 3), random_word(), 8'hFF, 0, id);
    for (int i = 0; i < 6; i++)
      issue(1, 0, line_address(350, 30, 3) + 32'(8 * i), 0, 0, 0, id);
    wait_ports_idle();
    passed("model case share room");
  endtask

  // Request passing a queued request of its port: ports 0 and 1 miss on X,
  // then port 1 stores to X and loads it back while its first entry may
  // still be queued.
  task automatic case_match_joins_queue();
    logic [31:0] x;
    int id;
    x = line_address(360, 32, 1);
    issue(0, 0, x, 0, 0, 0, id);
    issue(1, 0, x + 8, 0, 0, 0, id);
    issue(1, 1, x + 8, random_word(), 8'h3C, 0, id);
    issue(1, 0, x + 8, 0, 0, 0, id);
    issue(1, 1, x + 40, random_word(), 8'hFF, 0, id);
    issue(1, 0, x + 40, 0, 0, 0, id);
    wait_ports_idle();
    passed("model case match joins the queue");
  endtask

  // RESERVATIONS OF BOTH PIPELINES
  // Ports 0 and 1 miss in banks 0 and 1 in one cycle, each on a set whose two
  // lines are Speculative, so both pipelines ask the victim buffer for a slot
  // at once and one of them waits a cycle. With one slot left and a commit
  // draining, the pipeline that gets no slot parks, and the early commit comes
  // while the other still holds its reservation. Its victim must then enter
  // Committed and reach memory with the rest of the epoch.
  task automatic case_reservation_race(input bit last_slot);
    int set;
    int id;
    bit failed;
    bit full_seen;
    set = last_slot ? 35 : 34;
    if (last_slot)
      fill_victim_buffer(2, 2, set, 420, 9);
    for (int b = 0; b < 2; b++) begin
      store(b, word_address(400, set, b, b), random_word(), 8'hFF);
      store(b, word_address(401, set, b, b), random_word(), 8'hFF);
    end
    idle_cycles(20);
    for (int b = 0; b < 2; b++)
      issue(b, 0, word_address(402, set, b, b), 0, 0, 0, id);
    while (outstanding[0].size() == 0 || outstanding[1].size() == 0)
      @(posedge clk);
    full_seen = 0;
    if (last_slot) begin
      fork
        checkpoint(0, 0, failed);
        repeat (400) begin
          full_seen |= ckpt_vb_full === 1'b1;
          @(posedge clk);
        end
      join
      if (failed)
        fail("commit with a parked miss beside a reservation refused");
      else if (!full_seen)
        fail("no miss parked beside the reservation of the other pipeline");
      else
        passed("model case early commit beside a reservation");
    end
    wait_ports_idle();
    for (int b = 0; b < 2; b++)
      for (int t = 400; t < 403; t++)
        load_expect(3, word_address(t, set, b, b));
    if (last_slot)
      check_lines(3, 2, set, 420, 9);
    commit();
    passed("model case reservations of both pipelines");
  endtask

  // Rollback at the reservation: the victim buffer is full and a store misses
  // on a set of two Speculative lines. The rollback is raised at each offset
  // 0 to 15, so that in one of them the drop rule starts while the engine
  // waits for a slot, and the victim must then be dropped.
  task automatic case_rollback_at_reservation();
    int set;
    int id;
    bit failed;
    for (int d = 0; d < 16; d++) begin
      set = 44 + d;
      fill_victim_buffer(0, 2, set, 440, 10);
      issue(1, 1, word_address(450, set, 2, 1), random_word(), 8'hFF, 0, id);
      while (outstanding[1].size() == 0)
        @(posedge clk);
      idle_cycles(d);
      checkpoint(1, 0, failed);
      wait_ports_idle();
      load_expect(3, word_address(450, set, 2, 1));
      load_expect(3, word_address(440, set, 2, 0));
      load_expect(3, word_address(449, set, 2, 0));
    end
    passed("model case rollback at the reservation");
  endtask

  task automatic test_models();
    watchdog_cycles = 30000;
    case_subword_then_load();
    case_share_room();
    case_match_joins_queue();
    case_drop_rule_after_apply();
    case_fetch_under_rollback();
    case_two_versions();
    case_error_before_early_commit();
    wait_ports_idle();
    commit();
    watchdog_cycles = cycle + 30000;
    idle_cycles(200);
    case_reservation_race(0);
    idle_cycles(200);
    case_reservation_race(1);
    idle_cycles(200);
    case_rollback_at_reservation();
  endtask

// Shared state of the Asyut-L2 testbench: memory image, reference model and error count.
`timescale 1ns/1ps

package asyut_tb_pkg;

  // ADDRESS FIELDS
  function automatic logic [31:0] line_address(int tag, int set, int bank);
    return {tag[17:0], set[5:0], bank[1:0], 6'b0};
  endfunction

  function automatic logic [31:0] word_address(int tag, int set, int bank, int word);
    return {tag[17:0], set[5:0], bank[1:0], word[2:0], 3'b0};
  endfunction

  function automatic int unsigned word_index(logic [31:0] address);
    return 32'(address[31:3]);
  endfunction

  function automatic int unsigned line_index(logic [31:0] address);
    return 32'(address[31:6]);
  endfunction

  // CONTROL REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONFIG = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ECC_CORRECTED = 12'h010;
  localparam logic [11:0] REG_ECC_UNCORRECTABLE = 12'h014;
  localparam logic [11:0] REG_ERROR_LOG = 12'h018;
  localparam logic [11:0] REG_ERROR_ADDR = 12'h01C;
  localparam logic [11:0] REG_INJECT = 12'h020;
  localparam logic [11:0] REG_HITS = 12'h030;
  localparam logic [11:0] REG_MISSES = 12'h034;
  localparam logic [11:0] REG_WRITEBACKS = 12'h038;
  localparam logic [11:0] REG_COMMITS = 12'h03C;
  localparam logic [11:0] REG_ROLLBACKS = 12'h040;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h044;
  localparam logic [11:0] REG_BIST_FAILS = 12'h050;
  localparam logic [11:0] REG_UNMAPPED = 12'h0FC;

  localparam logic [11:0] counter_registers[7] = '{REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE, REG_HITS, REG_MISSES, REG_WRITEBACKS, REG_COMMITS, REG_ROLLBACKS};

  localparam logic [31:0] ID_VALUE = 32'h41534C32;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A572001;

  localparam int STATUS_VB_FULL = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_LOST = 2;
  localparam int STATUS_BIST_RUNNING = 3;
  localparam int STATUS_BIST_PASSED = 4;
  localparam int STATUS_BIST_REFUSED = 5;

  localparam int INJECT_TAG = 0;
  localparam int INJECT_DATA = 1;
  localparam int INJECT_CODE = 2;

  function automatic logic [31:0] inject_word(int target, int bank, int way, int first_bit, int second_bit, bit both);
    logic [31:0] value;
    value = 32'h1;
    value[2:1] = target[1:0];
    value[4:3] = bank[1:0];
    value[5] = way[0];
    value[12:6] = first_bit[6:0];
    value[19:13] = second_bit[6:0];
    value[20] = both;
    return value;
  endfunction

  // A conditional between string literals pads the shorter one in some
  // simulators, so names are chosen through string arguments.
  function automatic string choose(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  // TIME AND ERRORS
  longint cycle;                                // clk edges since time 0
  int error_count;
  int checks_passed[string];

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endfunction

  function automatic void passed(string group);
    if (checks_passed.exists(group))
      checks_passed[group]++;
    else
      checks_passed[group] = 1;
  endfunction

  // MEMORY IMAGE
  logic [63:0] memory_words[int unsigned];

  function automatic logic [63:0] initial_word(int unsigned index);
    logic [63:0] value;
    value = {32'h0, index} * 64'h9E3779B97F4A7C15;
    value = value ^ (value >> 29) ^ {index, 32'h5A17};
    return value;
  endfunction

  function automatic logic [63:0] memory_read(int unsigned index);
    if (memory_words.exists(index))
      return memory_words[index];
    return initial_word(index);
  endfunction

  // MEMORY SLAVE SETTINGS
  int ar_ready_percent = 100;
  int r_valid_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  int b_valid_percent = 100;
  int read_latency_min = 6;
  int read_latency_max = 6;
  int write_latency = 2;
  bit hold_aw_ready;                            // keep AWREADY low
  int unsigned fill_error_lines[$];             // the next fill of each listed line fails
  int fill_error_percent;
  int write_errors_pending;                     // writes still to be answered SLVERR
  int unsigned failed_fill_lines[int unsigned];
  int read_bursts[int unsigned];                // fills per line
  int read_burst_count;
  int write_burst_count;
  int words_written;

  // REFERENCE MODEL
  // Each word keeps its committed value, the committed values in order (for the
  // check of memory writes) and the stores of the open epoch in acceptance order.
  typedef struct {
    int id;
    int port;
    logic [63:0] data;
    logic [7:0] enables;
    logic [63:0] value;
    longint accepted;
    longint answered;
    bit dropped;
  } store_t;

  class word_record;
    logic [63:0] committed;
    logic [63:0] history[$];
    int written;
    store_t stores[$];
    logic [63:0] early[$];                      // values a commit with early victims may write

    function new(logic [63:0] base);
      committed = base;
      history.push_back(base);
      written = 0;
    endfunction
  endclass

  word_record words[int unsigned];
  int unsigned epoch_words[$];
  int unsigned early_words[$];
  bit commit_open;                              // a commit is draining
  bit early_commit_seen;                        // the victim buffer was full during that drain
  bit early_write_seen;                         // and memory received a value of the open epoch
  bit memory_check_off;                         // committed data lost, so memory is no longer judged
  int loads_checked;
  int stores_applied;

  function automatic word_record word_at(int unsigned index);
    if (!words.exists(index))
      words[index] = new(memory_read(index));
    return words[index];
  endfunction

  function automatic logic [63:0] merge(logic [63:0] old, logic [63:0] data, logic [7:0] enables);
    logic [63:0] value;
    value = old;
    for (int i = 0; i < 8; i++)
      if (enables[i])
        value[8*i +: 8] = data[8*i +: 8];
    return value;
  endfunction

  function automatic logic [63:0] latest_value(word_record record);
    for (int k = record.stores.size() - 1; k >= 0; k--)
      if (!record.stores[k].dropped)
        return record.stores[k].value;
    return record.committed;
  endfunction

  function automatic void recompute(word_record record);
    logic [63:0] value;
    value = record.committed;
    foreach (record.stores[k])
      if (!record.stores[k].dropped) begin
        value = merge(value, record.stores[k].data, record.stores[k].enables);
        record.stores[k].value = value;
      end
  endfunction

  function automatic void model_store(int id, int port, logic [31:0] address, logic [63:0] data, logic [7:0] enables);
    word_record record;
    store_t store;
    int unsigned index;
    index = word_index(address);
    record = word_at(index);
    if (record.stores.size() == 0)
      epoch_words.push_back(index);
    store.id = id;
    store.port = port;
    store.data = data;
    store.enables = enables;
    store.value = merge(latest_value(record), data, enables);
    store.accepted = cycle;
    store.answered = -1;
    store.dropped = 0;
    record.stores.push_back(store);
  endfunction

  function automatic void model_store_answered(int id, logic [31:0] address, bit uncorrectable);
    word_record record;
    record = word_at(word_index(address));
    foreach (record.stores[k])
      if (record.stores[k].id == id) begin
        record.stores[k].answered = cycle;
        record.stores[k].dropped = uncorrectable;
      end
    if (uncorrectable)
      recompute(record);
  endfunction

  // A store is surely before a load when its response came before the load was
  // accepted, or when it came earlier from the load's port. It is surely after
  // another store when it was accepted after that store's response or later on
  // the same port. Every store that no such pair hides is a legal outcome.
  function automatic bit before_load(store_t store, int port, longint accepted);
    return (store.answered >= 0 && store.answered < accepted) || (store.port == port && store.accepted < accepted);
  endfunction

  function automatic bit after_store(store_t later, store_t earlier);
    return (later.port == earlier.port && later.accepted > earlier.accepted) || (earlier.answered >= 0 && later.accepted > earlier.answered);
  endfunction

  function automatic bit model_load(int port, logic [31:0] address, longint accepted, logic [63:0] data, output string expected);
    word_record record;
    bit base_possible;
    bit hidden;
    int candidates;
    record = word_at(word_index(address));
    expected = "";
    candidates = 0;
    base_possible = 1;
    loads_checked++;
    foreach (record.stores[k])
      if (!record.stores[k].dropped && before_load(record.stores[k], port, accepted))
        base_possible = 0;
    if (base_possible) begin
      candidates++;
      expected = $sformatf("%h", record.committed);
      if (data === record.committed)
        return 1;
    end
    foreach (record.stores[k]) begin
      if (record.stores[k].dropped)
        continue;
      if (record.stores[k].port == port && record.stores[k].accepted > accepted)
        continue;
      if (record.stores[k].accepted >= cycle)
        continue;
      hidden = 0;
      foreach (record.stores[j])
        if (j != k && !record.stores[j].dropped && after_store(record.stores[j], record.stores[k]) && before_load(record.stores[j], port, accepted))
          hidden = 1;
      if (hidden)
        continue;
      candidates++;
      expected = {expected, choose(expected == "", "", " or "), $sformatf("%h", record.stores[k].value)};
      if (data === record.stores[k].value)
        return 1;
    end
    return 0;
  endfunction

  // Value a load is sure to see once every store to the word has been answered.
  function automatic logic [63:0] model_value(logic [31:0] address);
    return latest_value(word_at(word_index(address)));
  endfunction

  function automatic logic [63:0] model_committed(logic [31:0] address);
    return word_at(word_index(address)).committed;
  endfunction

  // Settles a word that two ports stored at once, after a load has shown the order.
  function automatic void model_settle(logic [31:0] address, logic [63:0] value);
    word_record record;
    record = word_at(word_index(address));
    foreach (record.stores[k])
      record.stores[k].dropped = 1;
    record.stores[record.stores.size() - 1].dropped = 0;
    record.stores[record.stores.size() - 1].value = value;
    record.stores[record.stores.size() - 1].data = value;
    record.stores[record.stores.size() - 1].enables = 8'hFF;
  endfunction

  function automatic void model_commit();
    word_record record;
    logic [63:0] value;
    foreach (early_words[i])
      if (words.exists(early_words[i]))
        words[early_words[i]].early.delete();
    early_words.delete();
    foreach (epoch_words[i]) begin
      record = words[epoch_words[i]];
      value = latest_value(record);
      if (early_commit_seen) begin
        foreach (record.stores[k])
          if (!record.stores[k].dropped)
            record.early.push_back(record.stores[k].value);
        early_words.push_back(epoch_words[i]);
      end
      if (value !== record.committed)
        record.history.push_back(value);
      record.committed = value;
      record.stores.delete();
    end
    epoch_words.delete();
  endfunction

  function automatic void model_rollback();
    foreach (epoch_words[i])
      words[epoch_words[i]].stores.delete();
    epoch_words.delete();
  endfunction

  // Drops the stores of one line, as a Speculative line lost to a tag error refills from memory.
  function automatic void model_lose_line(logic [31:0] address);
    word_record record;
    for (int w = 0; w < 8; w++) begin
      record = word_at(word_index({address[31:6], 6'b0}) + w);
      record.stores.delete();
    end
  endfunction

  function automatic void model_reset();
    words.delete();
    epoch_words.delete();
    early_words.delete();
    commit_open = 0;
    early_commit_seen = 0;
    early_write_seen = 0;
    memory_check_off = 0;
  endfunction

  // Memory may only receive committed values, and each word's values in commit order.
  function automatic void model_memory_write(int unsigned index, logic [63:0] value);
    word_record record;
    words_written++;
    if (memory_check_off)
      return;
    record = word_at(index);
    for (int k = record.written; k < record.history.size(); k++)
      if (record.history[k] === value) begin
        record.written = k;
        passed("memory writes committed");
        return;
      end
    foreach (record.early[k])
      if (record.early[k] === value) begin
        passed("memory writes committed");
        return;
      end
    if (commit_open && early_commit_seen)
      foreach (record.stores[k])
        if (!record.stores[k].dropped && record.stores[k].value === value) begin
          early_write_seen = 1;
          passed("memory writes committed early");
          return;
        end
    for (int k = 0; k < record.written; k++)
      if (record.history[k] === value) begin
        fail($sformatf("memory received word %h of address %h out of order", value, {index, 3'b0}));
        return;
      end
    fail($sformatf("memory received uncommitted word %h at address %h (committed %h)", value, {index, 3'b0}, record.committed));
  endfunction

endpackage

// Runs the memory BIST of the netlist through the TAP and reads its result back.
`timescale 1ns/1ps

module bist_netlist_tb;

  localparam logic [31:0] IDCODE_VALUE = 32'h1A572001;
  localparam int MBIST_BITS = 26;
  localparam int MACROS = 21;
  localparam int POLL_LIMIT = 400;
  localparam int MARCH_OPERATIONS = 5;         // writes, and also reads, of each word in March C-

  // MBIST REGISTER FIELDS
  localparam int MBIST_RUNNING = 1;
  localparam int MBIST_DONE = 2;
  localparam int MBIST_PASSED = 3;
  localparam int MBIST_REFUSED = 4;

  `include "asyut_l2_ports.svh"

  `include "functional_clocks.svh"

  // CYCLE COUNT
  longint cycle = 0;

  always @(posedge clk)
    cycle++;

  // PORTS CLOSED
  // core_req_ready is low while the run holds the ports, which times the run at the pins.
  longint closed_from = -1;
  longint closed_until = -1;
  bit requested = 0;

  always @(posedge clk) begin
    if (requested && closed_from < 0 && core_req_ready === 4'b0000)
      closed_from = cycle;
    if (closed_from >= 0 && closed_until < 0 && core_req_ready === 4'b1111)
      closed_until = cycle;
  end

  // MACRO RECORDS
  event report_macros;
  int macros_counted = 0;
  int macros_complete = 0;

  function automatic void record_macro(string name, int expected_words, int writes, int reads, int words,
                                       int unknown_commands);
    macros_counted++;
    if (writes == MARCH_OPERATIONS * expected_words && reads == MARCH_OPERATIONS * expected_words &&
        words == expected_words && unknown_commands == 0) begin
      macros_complete++;
      $display("macro %s: %0d writes, %0d reads, %0d of %0d words, PASS", name, writes, reads, words, expected_words);
    end else begin
      $error("macro %s: %0d writes, %0d reads, %0d of %0d words, %0d unknown commands, FAIL",
             name, writes, reads, words, expected_words, unknown_commands);
    end
  endfunction

  // RUN
  logic [63:0] captured;
  logic [MBIST_BITS-1:0] result;
  longint request_cycle;
  longint result_cycle;
  int polls;
  int failures = 0;

  initial begin
    wait (rst_n && cfg_rst_n && jtag_trst_n);
    repeat (20) @(posedge clk);

    // IDCODE
    tap.idle(2);
    tap.shift_dr(64'h0, 32, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      $error("IDCODE reads %h", captured[31:0]);
      failures++;
    end

    // REQUEST
    tap.shift_ir(tap.IR_MBIST);
    tap.shift_dr(64'h1, MBIST_BITS, captured);
    request_cycle = cycle;
    requested = 1;

    // POLL UNTIL DONE
    tap.idle(20);
    polls = 0;
    do begin
      tap.shift_dr(64'h0, MBIST_BITS, captured);
      polls++;
    end while (!(captured[MBIST_DONE] === 1'b1 && captured[MBIST_RUNNING] === 1'b0) && polls < POLL_LIMIT);
    result_cycle = cycle;
    result = captured[MBIST_BITS-1:0];
    repeat (10) @(posedge clk);

    // RESULT
    $display("BIST RESULT: MBIST register %07h, passed %b, refused %b, done %b, running %b, fail map %06h",
             result, result[MBIST_PASSED], result[MBIST_REFUSED], result[MBIST_DONE], result[MBIST_RUNNING],
             result[25:5]);
    $display("BIST CYCLES: %0d clk cycles from the request to the read of the result (%0d polls), ports closed for %0d clk cycles",
             result_cycle - request_cycle, polls, closed_until - closed_from);
    if (polls >= POLL_LIMIT) begin
      $error("BIST never reported done in %0d polls", POLL_LIMIT);
      failures++;
    end
    if (result[MBIST_PASSED] !== 1'b1 || result[MBIST_REFUSED] !== 1'b0 || result[25:5] !== 21'd0) begin
      $error("BIST result %07h: passed %b, refused %b, fail map %06h", result, result[MBIST_PASSED],
             result[MBIST_REFUSED], result[25:5]);
      failures++;
    end
    if (closed_from < 0 || closed_until < 0) begin
      $error("the ports did not close and reopen around the run");
      failures++;
    end

    // EVERY MACRO
    ->report_macros;
    #1;
    if (macros_counted != MACROS || macros_complete != MACROS) begin
      $error("%0d macros counted, %0d with a whole March C-, of %0d", macros_counted, macros_complete, MACROS);
      failures++;
    end

    if (failures == 0)
      $display("BIST NETLIST PASS: %0d macros", MACROS);
    else
      $error("BIST NETLIST FAIL: %0d checks", failures);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(4ms);
    $error("BIST NETLIST FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_march_count #(.ADDRESS_BITS(9)) u_march (.*);
bind RM_IHPSG13_1P_512x16_c2_bm_bist macro_march_count #(.ADDRESS_BITS(9)) u_march (.*);
bind RM_IHPSG13_1P_64x64_c2_bm_bist macro_march_count #(.ADDRESS_BITS(6)) u_march (.*);

// IEEE 1149.1 TAP with IDCODE, BYPASS and the memory BIST data register.
module asyut_tap (
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic bist_start_request,
  input  logic bist_acknowledge,
  input  logic bist_running,
  input  logic bist_passed,
  input  logic bist_refused,
  input  logic [20:0] bist_fail_map
);

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST = 4'b1000;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A572001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t next_state;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [31:0] data_shift;                     // shared by every data register, bit 0 at TDO
  logic acknowledge_level;
  logic acknowledge_seen;
  logic running_level;
  logic running_seen;
  logic answer_seen;
  logic run_ended;
  logic start;
  logic bist_request;
  logic result_valid;
  logic result_passed;
  logic result_refused;
  logic [20:0] result_fail_map;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      default: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
      instruction_shift <= 4'd0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR: instruction_shift <= 4'b0001;
        SHIFT_IR: instruction_shift <= {tdi, instruction_shift[3:1]};
        UPDATE_IR: instruction <= instruction_shift;
        default: ;
      endcase
    end
  end

  // DATA REGISTERS
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: data_shift <= IDCODE_VALUE;
        MBIST: data_shift[25:0] <= {result_fail_map, result_refused, result_passed, result_valid, bist_request, 1'b0};
        default: data_shift[0] <= 1'b0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: data_shift <= {tdi, data_shift[31:1]};
        MBIST: data_shift[25:0] <= {tdi, data_shift[25:1]};
        default: data_shift[0] <= tdi;
      endcase
    end
  end

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // BIST HANDSHAKE
  // The request stays high until acknowledge rises, and a result is taken at that rise. A run left
  // going by a TAP reset has no request, so its result is taken when the engine's running level
  // falls with no request high. The status bits cross as a group, so they are read only at these
  // two events: the engine changes them only while running is high, at the edge where it falls, or
  // under rst_n. Both synchronizers restart from 0 with the TAP, so a level left high by the engine
  // shows no event until it changes.
  asyut_sync u_acknowledge_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_acknowledge),
    .q(acknowledge_level)
  );

  asyut_sync u_running_sync (
    .clk(tck),
    .rst_n(trst_n),
    .d(bist_running),
    .q(running_level)
  );

  assign start = (state == UPDATE_DR) && (instruction == MBIST) && data_shift[0] && !bist_request;
  assign answer_seen = bist_request && acknowledge_level && !acknowledge_seen;
  assign run_ended = !bist_request && !start && running_seen && !running_level;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      acknowledge_seen <= 1'b0;
      running_seen <= 1'b0;
      bist_request <= 1'b0;
      result_valid <= 1'b0;
      result_passed <= 1'b0;
      result_refused <= 1'b0;
      result_fail_map <= '0;
    end else begin
      acknowledge_seen <= acknowledge_level;
      running_seen <= running_level;
      if (start) begin
        bist_request <= 1'b1;
      end else if (answer_seen) begin
        bist_request <= 1'b0;
      end
      if (start) begin
        result_valid <= 1'b0;
      end else if (answer_seen || run_ended) begin
        result_valid <= 1'b1;
      end
      if (answer_seen || run_ended) begin
        result_passed <= bist_passed;
        result_refused <= bist_refused;
        result_fail_map <= bist_fail_map;
      end
    end
  end

  assign bist_start_request = bist_request;

endmodule

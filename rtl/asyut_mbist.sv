// March C- memory BIST engine for the bank macros and the victim buffer.
module asyut_mbist import asyut_pkg::*; #(
  parameter int PIPELINES = 4,
  localparam int SLOTS = BANKS / PIPELINES
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic start_request,
  output logic acknowledge,
  output logic running,
  output logic passed,
  output logic refused,
  output logic [20:0] fail_map,
  output logic close_ports,
  input  logic quiet,
  input  logic any_dirty,
  output bist_command_t [PIPELINES-1:0] pipe_command,
  output logic [PIPELINES-1:0][SLOTS-1:0] pipe_select,
  input  logic [PIPELINES-1:0][SLOTS-1:0][4:0] pipe_fail,
  output bist_command_t vb_command,
  output logic vb_select,
  input  logic vb_fail,
  output logic clear_state,
  output logic active
);

  localparam int VICTIM_TARGET = BANKS;        // targets 0 to 3 are the banks
  localparam logic [8:0] BANK_LAST_ADDRESS = 9'd511;
  localparam logic [8:0] VICTIM_LAST_ADDRESS = 9'd63;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // The ports close two edges after close_ports rises, and a request taken at the last open edge
  // shows in quiet one edge later, so quiet is not trusted before this many cycles.
  localparam logic [2:0] CLOSE_CYCLES = 3'd4;

  // The pipelines compare a read word three edges after its command, and the sticky fail flags
  // settle one edge later. The last read is given two cycles more before the flags are sampled.
  localparam logic [2:0] COMPARE_CYCLES = 3'd6;

  typedef enum logic [3:0] {
    IDLE,
    CLOSE,
    WAIT_QUIET,
    ENABLE,
    SELECT,
    MARCH,
    COLLECT,
    DISABLE,
    CLEAR,
    REOPEN,
    FINISH
  } state_t;

  state_t state;
  logic start_level;
  logic start_seen;
  logic [1:0] settle;                          // edges since rst_n, up to 3
  logic settled;
  logic start_pending;
  logic settle_acknowledge;
  logic answer;
  logic quiet_seen;
  logic dirty_seen;
  logic [2:0] wait_count;
  logic [2:0] target;
  logic [2:0] element;
  logic second_operation;
  logic [8:0] address;
  logic [8:0] last_address;
  logic two_operations;
  logic descending;
  logic write_operation;
  logic address_done;
  logic element_done;
  logic march_done;
  logic bist_enable;
  logic command_enable;
  logic command_write;
  logic command_read;
  logic [8:0] command_address;
  logic command_data;

  // START REQUEST AND ACKNOWLEDGE
  // A four-phase handshake. The TAP holds start_request high until it sees acknowledge rise, and
  // acknowledge stays high until the request falls. A run starts on the rising level only, so a
  // request that rises during a run is answered by that run.
  // No register of the handshake on clk has a reset. The synchronizer follows the TAP's request,
  // which the TAP reset clears, and acknowledge falls while the request is low, so both take their
  // value from the TAP's side. rst_n alone leaves them as they are: it raises acknowledge only to
  // answer a request still high and not yet answered, once, and acknowledge then holds until the
  // TAP has seen it and dropped the request, however slow jtag_tck is.
  asyut_sync #(.HAS_RESET(1'b0)) u_start_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(start_request),
    .q(start_level)
  );

  assign settled = (settle == 2'd3);
  assign start_pending = settled & start_level & ~start_seen & ~active;

  // A request still high and not answered when rst_n ends is answered without a run.
  assign settle_acknowledge = (settle == 2'd2) & start_level & ~acknowledge;
  assign answer = (state == FINISH) | settle_acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'd0;
      start_seen <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 2'd1;
      end
      start_seen <= start_level;
    end
  end

  // RUN WINDOW
  // These registers change where the BIST clock gate is closed, so they stay on clk.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      if (start_pending) begin
        active <= 1'b1;
      end else if (state == FINISH) begin
        active <= 1'b0;
      end
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (!start_level) begin
      acknowledge <= 1'b0;
    end else if (answer) begin
      acknowledge <= 1'b1;
    end
  end

  // MARCH C- SEQUENCE
  // Element e writes e[0] and expects ~e[0] on a read.
  assign last_address = (target == 3'(VICTIM_TARGET)) ? VICTIM_LAST_ADDRESS : BANK_LAST_ADDRESS;
  assign two_operations = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign write_operation = (element == 3'd0) || second_operation;
  assign address_done = descending ? (address == 9'd0) : (address == last_address);
  assign element_done = address_done && (second_operation || !two_operations);
  assign march_done = element_done && (element == LAST_ELEMENT);

  // ENGINE
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 3'd0;
      target <= 3'd0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 9'd0;
      quiet_seen <= 1'b0;
      dirty_seen <= 1'b0;
      bist_enable <= 1'b0;
      clear_state <= 1'b0;
      running <= 1'b0;
      passed <= 1'b0;
      refused <= 1'b0;
      fail_map <= '0;
      pipe_select <= '0;
      vb_select <= 1'b0;
    end else begin
      quiet_seen <= quiet;
      dirty_seen <= any_dirty;
      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
      case (state)
        IDLE: begin
          if (active) begin
            state <= CLOSE;
            wait_count <= CLOSE_CYCLES;
            running <= 1'b1;
            passed <= 1'b0;
            refused <= 1'b0;
            fail_map <= '0;
          end
        end
        CLOSE: begin
          if (wait_count == 3'd0) begin
            state <= WAIT_QUIET;
          end
        end
        // Refusal does not wait for quiet, because a cache that holds Speculative data need not
        // go quiet before the next checkpoint.
        WAIT_QUIET: begin
          if (dirty_seen) begin
            state <= FINISH;
            running <= 1'b0;
            refused <= 1'b1;
          end else if (quiet_seen) begin
            state <= ENABLE;
            bist_enable <= 1'b1;
            target <= 3'd0;
          end
        end
        ENABLE: begin
          state <= SELECT;
        end
        SELECT: begin
          state <= MARCH;
          element <= 3'd0;
          second_operation <= 1'b0;
          address <= 9'd0;
          for (int k = 0; k < PIPELINES; k++) begin
            for (int j = 0; j < SLOTS; j++) begin
              pipe_select[k][j] <= (target == 3'(k + j * PIPELINES));
            end
          end
          vb_select <= (target == 3'(VICTIM_TARGET));
        end
        MARCH: begin
          if (march_done) begin
            state <= COLLECT;
            wait_count <= COMPARE_CYCLES;
          end else if (element_done) begin
            element <= element + 3'd1;
            second_operation <= 1'b0;
            address <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
          end else if (two_operations && !second_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end
        COLLECT: begin
          if (wait_count == 3'd0) begin
            for (int k = 0; k < PIPELINES; k++) begin
              for (int j = 0; j < SLOTS; j++) begin
                if (pipe_select[k][j]) begin
                  fail_map[5 * (k + j * PIPELINES) +: 5] <= pipe_fail[k][j];
                end
              end
            end
            if (vb_select) begin
              fail_map[20] <= vb_fail;
            end
            pipe_select <= '0;
            vb_select <= 1'b0;
            if (target == 3'(VICTIM_TARGET)) begin
              state <= DISABLE;
            end else begin
              state <= SELECT;
              target <= target + 3'd1;
            end
          end
        end
        DISABLE: begin
          state <= CLEAR;
          bist_enable <= 1'b0;
        end
        CLEAR: begin
          state <= REOPEN;
          clear_state <= 1'b1;
        end
        REOPEN: begin
          state <= FINISH;
          clear_state <= 1'b0;
          running <= 1'b0;
          passed <= (fail_map == '0);
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  // Enables are low outside MARCH, so they are idle around each change of bist_enable. An rst_n in
  // mid-run drops bist_enable together with them, which is harmless as every line is then Invalid.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_enable <= 1'b0;
      command_write <= 1'b0;
      command_read <= 1'b0;
      command_address <= 9'd0;
      command_data <= 1'b0;
    end else begin
      command_enable <= (state == MARCH);
      command_write <= (state == MARCH) && write_operation;
      command_read <= (state == MARCH) && !write_operation;
      command_address <= address;
      command_data <= write_operation ? element[0] : ~element[0];
    end
  end

  // PORT CLOSING
  assign close_ports = running;

  // COMMAND FAN-OUT
  for (genvar k = 0; k < PIPELINES; k++) begin : g_pipe_command
    assign pipe_command[k].enable = bist_enable;
    assign pipe_command[k].memory_enable = command_enable;
    assign pipe_command[k].write = command_write;
    assign pipe_command[k].read = command_read;
    assign pipe_command[k].addr = command_address;
    assign pipe_command[k].pattern = command_data;
    assign pipe_command[k].compare = command_read;
    assign pipe_command[k].expect_pattern = command_data;
  end

  assign vb_command.enable = bist_enable;
  assign vb_command.memory_enable = command_enable;
  assign vb_command.write = command_write;
  assign vb_command.read = command_read;
  assign vb_command.addr = command_address;
  assign vb_command.pattern = command_data;
  assign vb_command.compare = command_read;
  assign vb_command.expect_pattern = command_data;

endmodule

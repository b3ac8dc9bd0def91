// JTAG driver of the testbench: TMS and TDI change on the falling edge of TCK, TDO is sampled on the rising edge.
`timescale 1ns/1ps

module asyut_jtag_driver (
  input  logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo
);

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  initial begin
    jtag_tms = 1;
    jtag_tdi = 0;
  end

  task automatic step(input bit tms, input bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  // Five TCK cycles with TMS high reach Test-Logic-Reset from any state.
  task automatic reset_by_tms();
    bit tdo;
    repeat (5)
      step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  task automatic idle(input int cycles);
    bit tdo;
    repeat (cycles)
      step(0, 0, tdo);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] instruction);
    bit tdo;
    step(1, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);
    for (int i = 0; i < 4; i++)
      step(i == 3, instruction[i], tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  // PAUSED SHIFTS
  // Capture goes straight to Exit1 and Pause, the shift stops in Pause once more
  // after pause_after bits, and the last bit leaves through Pause and Exit2, so
  // every Pause and Exit2 arc is taken.
  task automatic pause(input int cycles);
    bit tdo;
    step(0, 0, tdo);
    repeat (cycles)
      step(0, 0, tdo);
    step(1, 0, tdo);
  endtask

  task automatic shift_ir_paused(input logic [3:0] instruction, input int pause_after);
    bit tdo;
    step(1, 0, tdo);
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(1, 0, tdo);
    pause(2);
    step(0, 0, tdo);
    for (int i = 0; i < 4; i++) begin
      step(i == 3 || i == pause_after - 1, instruction[i], tdo);
      if (i == pause_after - 1 && i != 3) begin
        pause(1);
        step(0, 0, tdo);
      end
    end
    pause(1);
    step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

  task automatic shift_dr_paused(input logic [63:0] data_in, input int length, input int pause_after, output logic [63:0] data_out);
    bit tdo;
    data_out = '0;
    step(1, 0, tdo);
    step(0, 0, tdo);
    step(1, 0, tdo);
    pause(2);
    step(0, 0, tdo);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1 || i == pause_after - 1, data_in[i], tdo);
      data_out[i] = tdo;
      if (i == pause_after - 1 && i != length - 1) begin
        pause(3);
        step(0, 0, tdo);
      end
    end
    pause(1);
    step(1, 0, tdo);
    step(0, 0, tdo);
  endtask

endmodule

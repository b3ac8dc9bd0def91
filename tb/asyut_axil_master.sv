// AXI4-Lite master of the testbench on cfg_clk, reset with its link, with checks on the slave's answers.
`timescale 1ns/1ps

module asyut_axil_master
  import asyut_tb_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst_n,
  output logic [11:0] awaddr,
  output logic awvalid,
  input  logic awready,
  output logic [31:0] wdata,
  output logic [3:0] wstrb,
  output logic wvalid,
  input  logic wready,
  input  logic [1:0] bresp,
  input  logic bvalid,
  output logic bready,
  output logic [11:0] araddr,
  output logic arvalid,
  input  logic arready,
  input  logic [31:0] rdata,
  input  logic [1:0] rresp,
  input  logic rvalid,
  output logic rready
);

  localparam int TIMEOUT = 200;                 // cfg_clk cycles

  int ready_delay_max;                          // cycles of BREADY and RREADY held low
  int reset_edges;
  int writes_open;
  int reads_open;
  bit b_stall;
  bit r_stall;
  logic [31:0] r_held;
  int transfers;

  // The checks judge the master's own outputs as the slave sees them, 1 ns
  // after the edge, because the tasks that drive them may resume on an edge
  // before this block runs.
  logic seen_awvalid;
  logic seen_bready;
  logic seen_arvalid;
  logic seen_rready;

  assign #1.0 seen_awvalid = awvalid;
  assign #1.0 seen_bready = bready;
  assign #1.0 seen_arvalid = arvalid;
  assign #1.0 seen_rready = rready;

  initial begin
    awaddr = 0;
    awvalid = 0;
    wdata = 0;
    wstrb = 0;
    wvalid = 0;
    bready = 0;
    araddr = 0;
    arvalid = 0;
    rready = 0;
    ready_delay_max = 0;
    reset_edges = 0;
  end

  // SLAVE CHECKS
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges >= 3 && (awready !== 1'b0 || wready !== 1'b0 || arready !== 1'b0))
        fail("control port ready while in reset");
      writes_open = 0;
      reads_open = 0;
      b_stall = 0;
      r_stall = 0;
    end else begin
      reset_edges <= 0;
      if (seen_awvalid && awready)
        writes_open++;
      if (seen_arvalid && arready)
        reads_open++;
      if (b_stall && bvalid !== 1'b1)
        fail("control port BVALID dropped before BREADY");
      if (r_stall && (rvalid !== 1'b1 || rdata !== r_held))
        fail("control port RVALID or RDATA changed before RREADY");
      if (bvalid === 1'b1 && writes_open == 0)
        fail("control port write response with no write open");
      if (rvalid === 1'b1 && reads_open == 0)
        fail("control port read response with no read open");
      if (bvalid && seen_bready) begin
        writes_open--;
        if (bresp !== 2'b00)
          fail($sformatf("control port write answered %0d", bresp));
      end
      if (rvalid && seen_rready) begin
        reads_open--;
        if (rresp !== 2'b00)
          fail($sformatf("control port read answered %0d", rresp));
      end
      b_stall = bvalid && !seen_bready;
      r_stall = rvalid && !seen_rready;
      r_held = rdata;
    end
  end

  function automatic void give_up();
    awvalid <= 0;
    wvalid <= 0;
    bready <= 0;
    arvalid <= 0;
    rready <= 0;
  endfunction

  // TRANSFERS
  // Each transfer gives up when cfg_rst_n is seen low, as the link resets both ends.
  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit done);
    write_strobed(address, data, 4'hF, done);
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, output bit done);
    bit address_taken;
    bit data_taken;
    int delay;
    int waited;
    done = 0;
    @(posedge cfg_clk);
    if (!cfg_rst_n)
      return;
    awaddr <= address;
    awvalid <= 1;
    wdata <= data;
    wstrb <= strobes;
    wvalid <= 1;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    while (!(address_taken && data_taken)) begin
      @(posedge cfg_clk);
      if (++waited > TIMEOUT) begin
        fail($sformatf("control write of %h not taken", address));
        give_up();
        return;
      end
      if (!cfg_rst_n) begin
        awvalid <= 0;
        wvalid <= 0;
        return;
      end
      if (awvalid && awready) begin
        address_taken = 1;
        awvalid <= 0;
      end
      if (wvalid && wready) begin
        data_taken = 1;
        wvalid <= 0;
      end
    end
    delay = $urandom_range(ready_delay_max, 0);
    waited = 0;
    while (1) begin
      bready <= delay == 0;
      @(posedge cfg_clk);
      if (++waited > TIMEOUT) begin
        fail($sformatf("control write of %h not answered", address));
        give_up();
        return;
      end
      if (!cfg_rst_n) begin
        bready <= 0;
        return;
      end
      if (bvalid && bready)
        break;
      if (delay > 0)
        delay--;
    end
    bready <= 0;
    transfers++;
    done = 1;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int delay;
    int waited;
    done = 0;
    data = 'x;
    @(posedge cfg_clk);
    if (!cfg_rst_n)
      return;
    araddr <= address;
    arvalid <= 1;
    waited = 0;
    while (1) begin
      @(posedge cfg_clk);
      if (++waited > TIMEOUT) begin
        fail($sformatf("control read of %h not taken", address));
        give_up();
        return;
      end
      if (!cfg_rst_n) begin
        arvalid <= 0;
        return;
      end
      if (arvalid && arready)
        break;
    end
    arvalid <= 0;
    delay = $urandom_range(ready_delay_max, 0);
    waited = 0;
    while (1) begin
      rready <= delay == 0;
      @(posedge cfg_clk);
      if (++waited > TIMEOUT) begin
        fail($sformatf("control read of %h not answered", address));
        give_up();
        return;
      end
      if (!cfg_rst_n) begin
        rready <= 0;
        return;
      end
      if (rvalid && rready) begin
        data = rdata;
        break;
      end
      if (delay > 0)
        delay--;
    end
    rready <= 0;
    transfers++;
    done = 1;
  endtask

endmodule

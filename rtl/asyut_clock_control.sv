// Root clock gates and the enable flops that load them a cycle ahead.
module asyut_clock_control #(
  parameter int PIPELINES = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic [3:0] core_req_valid,
  input  logic [3:0] core_req_ready,
  input  logic [3:0][1:0] core_req_bank,
  input  logic [3:0] port_busy,
  input  logic [3:0][3:0] port_queue_banks,
  input  logic [3:0] bank_busy,
  input  logic ckpt_busy,
  input  logic bist_active,
  input  logic memory_busy,
  input  logic victim_busy,
  input  logic victim_draining,
  input  logic [PIPELINES-1:0] engine_busy,
  output logic [3:0] port_clk,
  output logic [PIPELINES-1:0] pipe_clk,
  output logic [3:0] state_clk,
  output logic memory_clk,
  output logic victim_clk,
  output logic bist_clk
);

  // The kit's gate latches its enable while clk is low, so a flop loaded at one edge opens the
  // gate for the next. Each term must therefore hold in the cycle before the one that ends at
  // the edge its unit needs.

  // Enable flops reset to one, so that every branch is clocked while reset is held and gated
  // registers take their reset in RTL simulation even without a falling reset edge.

  // ENABLE TERMS
  logic [3:0] accepted;
  logic [3:0] bank_wanted;
  logic [PIPELINES-1:0] pipe_wanted;

  always_comb begin
    accepted = core_req_valid & core_req_ready;
    for (int b = 0; b < 4; b++) begin
      bank_wanted[b] = bank_busy[b] | ckpt_busy | bist_active;
      for (int p = 0; p < 4; p++) begin
        bank_wanted[b] = bank_wanted[b]
                       | (accepted[p] & (core_req_bank[p] == 2'(b)))
                       | port_queue_banks[p][b];
      end
    end
    for (int k = 0; k < PIPELINES; k++) begin
      pipe_wanted[k] = 1'b0;
      for (int b = k; b < 4; b += PIPELINES) begin
        pipe_wanted[k] = pipe_wanted[k] | bank_wanted[b];
      end
    end
  end

  // PORT GATES
  for (genvar p = 0; p < 4; p++) begin : g_port_gate
    logic gate_enable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_enable <= 1'b1;
      end else begin
        gate_enable <= accepted[p] | port_busy[p];
      end
    end

    asyut_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_mode),
      .gated_clk(port_clk[p])
    );
  end

  // PIPELINE GATES
  for (genvar k = 0; k < PIPELINES; k++) begin : g_pipe_gate
    logic gate_enable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_enable <= 1'b1;
      end else begin
        gate_enable <= pipe_wanted[k];
      end
    end

    asyut_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_mode),
      .gated_clk(pipe_clk[k])
    );
  end

  // LINE-STATE GATES
  for (genvar b = 0; b < 4; b++) begin : g_state_gate
    logic gate_enable;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        gate_enable <= 1'b1;
      end else begin
        gate_enable <= bank_wanted[b];
      end
    end

    asyut_clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable),
      .test_enable(scan_mode),
      .gated_clk(state_clk[b])
    );
  end

  // MEMORY INTERFACE, VICTIM BUFFER AND BIST GATES
  // Only a miss engine away from idle hands work to these units. It leaves idle at least one cycle
  // before its first request to either, so its state flop opens their gates in time. Fill beats,
  // write responses and drains follow from the units' own busy terms, and the edge after each term
  // falls is still clocked, which settles their one-cycle strobes.
  logic memory_gate_enable;
  logic victim_gate_enable;
  logic bist_gate_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_gate_enable <= 1'b1;
      victim_gate_enable <= 1'b1;
      bist_gate_enable <= 1'b1;
    end else begin
      memory_gate_enable <= memory_busy | (|engine_busy) | victim_draining;
      victim_gate_enable <= victim_busy | (|engine_busy) | ckpt_busy | bist_active;
      bist_gate_enable <= bist_active;
    end
  end

  asyut_clock_gate u_memory_gate (
    .clk(clk),
    .enable(memory_gate_enable),
    .test_enable(scan_mode),
    .gated_clk(memory_clk)
  );

  asyut_clock_gate u_victim_gate (
    .clk(clk),
    .enable(victim_gate_enable),
    .test_enable(scan_mode),
    .gated_clk(victim_clk)
  );

  asyut_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_gate_enable),
    .test_enable(scan_mode),
    .gated_clk(bist_clk)
  );

endmodule

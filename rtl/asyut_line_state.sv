// Valid, dirty and speculative flops of every line of one bank, with one LRU bit per set.
module asyut_line_state import asyut_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  // LOOKUP AT M OR BY THE ENGINE
  input  logic [5:0] lookup_set,
  output logic [WAYS-1:0] lookup_valid,
  output logic [WAYS-1:0] lookup_dirty,
  output logic [WAYS-1:0] lookup_spec,
  output logic lookup_lru,                   // way to evict next

  // LOOKUP AT E
  input  logic [5:0] check_set,
  output logic [WAYS-1:0] check_valid,
  output logic [WAYS-1:0] check_dirty,
  output logic [WAYS-1:0] check_spec,

  // WRITE FROM M OR THE ENGINE
  input  logic update_valid,
  input  logic [5:0] update_set,
  input  logic [WAYS-1:0] update_ways,
  input  logic [2:0] update_state,           // {valid, dirty, spec}
  input  logic touch_valid,
  input  logic [5:0] touch_set,
  input  logic touch_way,                    // way just used, so the other becomes LRU

  // WRITE FROM E
  input  logic mark_invalid,
  input  logic mark_speculative,
  input  logic [5:0] mark_set,
  input  logic mark_way,

  // CHECKPOINT AND BIST
  input  logic apply_commit,
  input  logic apply_rollback,
  input  logic clear_all,

  output logic any_dirty
);

  logic [SETS-1:0][WAYS-1:0] valid;
  logic [SETS-1:0][WAYS-1:0] dirty;
  logic [SETS-1:0][WAYS-1:0] spec;
  logic [SETS-1:0] lru;

  // READ PORTS
  assign lookup_valid = valid[lookup_set];
  assign lookup_dirty = dirty[lookup_set];
  assign lookup_spec = spec[lookup_set];
  assign lookup_lru = lru[lookup_set];
  assign check_valid = valid[check_set];
  assign check_dirty = dirty[check_set];
  assign check_spec = spec[check_set];
  assign any_dirty = |dirty;

  // SET GROUPS
  // Each group of eight sets has a leaf gate, opened by a write into one of its sets, by the
  // checkpoint and BIST pulses that reach every line, and in reset for two-state simulation.
  localparam int GROUPS = 8;
  localparam int GROUP_SETS = SETS / GROUPS;

  logic [GROUPS-1:0] group_enable;
  logic [GROUP_SETS-1:0][WAYS-1:0] group_valid [GROUPS];
  logic [GROUP_SETS-1:0][WAYS-1:0] group_dirty [GROUPS];
  logic [GROUP_SETS-1:0][WAYS-1:0] group_spec [GROUPS];
  logic [GROUP_SETS-1:0] group_lru [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_enable[g] = !rst_n || clear_all || apply_rollback || apply_commit
                     || (update_valid && update_set[5:3] == 3'(g))
                     || ((mark_invalid || mark_speculative) && mark_set[5:3] == 3'(g))
                     || (touch_valid && touch_set[5:3] == 3'(g));
      valid[g * GROUP_SETS +: GROUP_SETS] = group_valid[g];
      dirty[g * GROUP_SETS +: GROUP_SETS] = group_dirty[g];
      spec[g * GROUP_SETS +: GROUP_SETS] = group_spec[g];
      lru[g * GROUP_SETS +: GROUP_SETS] = group_lru[g];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    asyut_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[g]),
      .test_enable(1'b0),
      .gated_clk(group_clk)
    );

    // LINE STATE
    // Commit and rollback come only with every request answered, so they never meet a pipeline write.
    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid[g] <= '0;
        group_dirty[g] <= '0;
        group_spec[g] <= '0;
      end else if (clear_all) begin
        group_valid[g] <= '0;
        group_dirty[g] <= '0;
        group_spec[g] <= '0;
      end else if (apply_rollback) begin
        group_valid[g] <= group_valid[g] & ~group_spec[g];
        group_dirty[g] <= group_dirty[g] & ~group_spec[g];
        group_spec[g] <= '0;
      end else if (apply_commit) begin
        group_spec[g] <= '0;
      end else begin
        for (int s = 0; s < GROUP_SETS; s++) begin
          for (int w = 0; w < WAYS; w++) begin
            if (update_valid && update_set == 6'(g * GROUP_SETS + s) && update_ways[w]) begin
              group_valid[g][s][w] <= update_state[2];
              group_dirty[g][s][w] <= update_state[1];
              group_spec[g][s][w] <= update_state[0];
            end else if (mark_invalid && mark_set == 6'(g * GROUP_SETS + s) && mark_way == 1'(w)) begin
              group_valid[g][s][w] <= 1'b0;
              group_dirty[g][s][w] <= 1'b0;
              group_spec[g][s][w] <= 1'b0;
            end else if (mark_speculative && mark_set == 6'(g * GROUP_SETS + s) && mark_way == 1'(w)) begin
              group_dirty[g][s][w] <= 1'b1;
              group_spec[g][s][w] <= 1'b1;
            end
          end
        end
      end
    end

    // LRU
    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_lru[g] <= '0;
      end else if (clear_all) begin
        group_lru[g] <= '0;
      end else if (touch_valid && touch_set[5:3] == 3'(g)) begin
        group_lru[g][touch_set[2:0]] <= ~touch_way;
      end
    end
  end

endmodule

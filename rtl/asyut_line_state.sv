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

  // LINE STATE
  // Commit and rollback come only with every request answered, so they never meet a pipeline write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      dirty <= '0;
      spec <= '0;
    end else if (clear_all) begin
      valid <= '0;
      dirty <= '0;
      spec <= '0;
    end else if (apply_rollback) begin
      valid <= valid & ~spec;
      dirty <= dirty & ~spec;
      spec <= '0;
    end else if (apply_commit) begin
      spec <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          if (update_valid && update_set == 6'(s) && update_ways[w]) begin
            valid[s][w] <= update_state[2];
            dirty[s][w] <= update_state[1];
            spec[s][w] <= update_state[0];
          end else if (mark_invalid && mark_set == 6'(s) && mark_way == 1'(w)) begin
            valid[s][w] <= 1'b0;
            dirty[s][w] <= 1'b0;
            spec[s][w] <= 1'b0;
          end else if (mark_speculative && mark_set == 6'(s) && mark_way == 1'(w)) begin
            dirty[s][w] <= 1'b1;
            spec[s][w] <= 1'b1;
          end
        end
      end
    end
  end

  // LRU
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lru <= '0;
    end else if (clear_all) begin
      lru <= '0;
    end else if (touch_valid) begin
      lru[touch_set] <= ~touch_way;
    end
  end

endmodule

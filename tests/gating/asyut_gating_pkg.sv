// Counts of the gating cases that a run reaches, and of the contract violations it saw.
`timescale 1ns/1ps

package asyut_gating_pkg;

  int case_count[string];
  int violation_count;

  function automatic void reached(string name);
    if (case_count.exists(name))
      case_count[name]++;
    else
      case_count[name] = 1;
  endfunction

  function automatic int count_of(string name);
    if (case_count.exists(name))
      return case_count[name];
    return 0;
  endfunction

  // Every case is listed, reached or not, so that a run's log shows what it missed.
  localparam int CASES = 55;
  localparam string case_names[CASES] = '{
    "hit with the memory gate closed",
    "hit with the victim gate closed",
    "fill beat, engine busy",
    "memory gate closing behind a write response",
    "memory gate closing behind a fill beat",
    "writeback burst with every engine idle",
    "write response with every engine idle",
    "victim reservation",
    "victim push",
    "victim push with the victim buffer otherwise empty",
    "victim fetch",
    "victim gate closing behind a fill strobe",
    "drain with every engine idle",
    "drain meets a rollback",
    "drain under way at a commit's apply",
    "early commit",
    "victim pushed Committed in a commit's drain",
    "victim dropped in a rollback's drain",
    "commit applied in an engine's last busy cycle",
    "commit applied in an engine's first idle cycle",
    "new miss in an engine's first idle cycle",
    "parked entry with the engine idle",
    "parked entry retried",
    "core reset asserted with a unit busy",
    "request accepted in the first four cycles after a core reset",
    "control reset asserted in traffic",
    "TAP reset asserted in traffic",
    "TAP reset during a BIST run",
    "BIST start refused",
    "BIST march of the victim buffer",
    "BIST clear of the line state",
    "scan mode with a request in a pipeline",
    "tag error mended by an engine",
    "read-out error of a victim",
    "fill answered with an error",
    "write answered with an error",
    "read held behind a write",
    "refill from the writeback buffer",
    "engine leaves idle with the memory gate closed",
    "engine leaves idle with the victim gate closed",
    "engine gate closed with the pipeline clocked",
    "capture gate opened with the capture flops unknown",
    "data read right after a write to the same way",
    "data read right after a write to the other way",
    "pipeline read within three edges of an engine read-out",
    "engine read-out word taken from the capture flops",
    "BIST compare of both ways' capture flops",
    "rst_n right behind a data read",
    "mark and update in different set groups",
    "mark and update in one set group",
    "mark and touch in different set groups",
    "touch and update in one cycle",
    "touch and update in different set groups",
    "line-state write with a checkpoint or BIST pulse",
    "rst_n right behind a line-state write"
  };

  function automatic void report_cases();
    foreach (case_names[i])
      $display("CASE %s: %0d", case_names[i], count_of(case_names[i]));
    foreach (case_count[name]) begin
      bit listed;
      listed = 0;
      foreach (case_names[i])
        if (case_names[i] == name)
          listed = 1;
      if (!listed)
        $display("CASE %s: %0d (not in the list)", name, case_count[name]);
    end
    $display("CONTRACT violations: %0d", violation_count);
  endfunction

endpackage

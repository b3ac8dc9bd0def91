Asyut-L2 design review
======================

The plan was reviewed before design work, against the requirements alone, by reviewers who had no part in writing it. They worked concrete cases through it in normal operation, at its limits, with errors and across mode changes, and recomputed its budgets. Each finding below comes with the case that fails, and the plan was fixed for every one of them. Findings reported twice are merged.

The last column names the test or run that covers each finding. Bench runs are named by their plusargs. Every bench run passed on the RTL in the sign-off command's bench check of the commit that filled this column in, and both protocol models ran clean (model/README.rst).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 32 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the victim buffer full, parked misses from several ports fill bank 0's miss queue, a hit waits at X, and then ``ckpt_req`` arrives. The drain waits for that hit forever. In a second case a parked store is replayed after a commit that already took a younger hit of the same port, so a later rollback keeps the younger store and loses the older one.
     - high
     - Every request accepted before the ports close completes before ``ckpt_ack``. If a miss is parked during a commit, the victim buffer's Speculative entries turn Committed at once, and victims evicted in that drain enter as Committed. A rollback frees the Speculative entries at once and drops Speculative victims evicted in its drain. No request is discarded, and the only statuses are OK and Uncorrectable.
     - Bench run ``test=review``, with a full victim buffer, parked misses from several ports and a full miss queue, then a commit, and again a rollback. Both Murphi models include a full victim buffer and a full miss queue.
   * - DR-2
     - Two ports miss on one line, and the second fill installs the line again in the other way. A store to a Dirty line waits for its writeback while a younger load of the same port hits the old data.
     - high
     - At M every request's line address is compared with the miss queue and the engine's current line, and a match joins the queue, hit or not. The engine looks the tag and line state up again when it starts an entry.
     - Bench run ``test=review``, one case for each sequence. Message model, whose changed-rule case without the match at M gives a counterexample.
   * - DR-3
     - A Clean victim stays valid through the memory latency, a store hits it, and the fill then overwrites the store. A full-word store issued one cycle before the engine takes the bank writes the word that the engine is reading out.
     - high
     - The engine waits until T to E and any pending sub-word write are empty, then chooses the victim and clears its valid flop in the same cycle.
     - Bench run ``test=review``, one case for each. Pipeline model.
   * - DR-4
     - ``ckpt_req`` is still high one edge after a one-cycle ``ckpt_ack``. The operation runs twice, and the second one takes in a store of the new epoch.
     - medium
     - Four-phase handshake. ``ckpt_ack`` stays high until ``ckpt_req`` falls, and a new operation needs ``ckpt_req`` seen low first.
     - Bench assertion of one operation for each request, in every run. Message model.
   * - DR-5
     - A bank enable loaded from the port register at edge 1 comes too late for the latch-based gate at edge 1. An enable taken only from the ports leaves T to E, the miss engine and a commit with closed ports without a clock.
     - high
     - The bank's enable flop is loaded at edge 0 from the request pins, ORed with the queued, in-flight, miss, checkpoint and BIST terms. The port's input registers get a leaf gate enabled within the cycle.
     - Bench run ``test=review``, measuring a lone hit after idle, a lone miss after idle and a commit, on the RTL. The same run on the final netlist is not done yet.
   * - DR-6
     - The plan counted a hit as 6 cycles with one to spare. Sampled at edge 0 and answered at edge 7, it takes 7, which is the limit.
     - medium
     - Latency is counted from the edge that samples the request to the edge that samples the response. It is 7 cycles, and no repeater stage is added.
     - Figure ``hit_latency_cycles`` of ``test=full_load``, held at 7 or less by the specification's goal.
   * - DR-7
     - A double-bit error in a tag is treated as corrected, written back unchanged and replayed without end, which hangs the port and the checkpoint drain.
     - high
     - Single and double errors are told apart. A double error clears the way's valid flop and the request is replayed once. The loss is logged, and raises ``ckpt_error`` for a Speculative line or ``ckpt_lost`` for a Dirty one (the second review, case 2, changed the Dirty case).
     - Bench run ``test=ecc``, injecting single and double errors into tag, data and code words through the control port's error injection.
   * - DR-8
     - A BIST start from the TAP in mid-traffic switches ``A_BIST_EN`` while ``A_MEN`` is high, answers core reads with March data, and leaves valid bits over overwritten lines.
     - high
     - A run starts only when the cache is quiet and holds no Dirty or Speculative line. The memory enables are held low around each change of ``A_BIST_EN``, the ports stay closed, and the line state is cleared on exit. ``A_BIST_CLK`` is on the same net as ``A_CLK``.
     - Bench run ``test=bist``, with a start refused in mid-traffic and a run on an empty cache followed by traffic. The BIST run through the TAP on the final netlist is not done yet.
   * - DR-9
     - ``rst_n`` alone in the middle of a write burst leaves the memory controller waiting for five more beats, and the next burst corrupts memory.
     - medium
     - ``rst_n`` also resets the memory end of the link and the L1 side of the core ports, and ``cfg_rst_n`` both ends of the control link. The integration notes state it.
     - Bench run ``test=reset``, with resets in mid-traffic and the memory and control models reset with their link.
   * - DR-10
     - 12,000 scan flops alone take 0.76 mm2, so 1.3 mm2 of cells gives 67% starting utilization, not 62%.
     - low
     - The floorplan script derives the outline from the synthesized area, with the flops counted at their scan size.
     - CI's floorplan check of starting utilization.
   * - DR-11
     - The 64x64's ``VDDARRAY!`` pins span 18.9 um of its height, and a Metal5 grid at a 40 um pitch misses that band about half the time.
     - low
     - Each 64x64 is placed where a VDD and a VSS strap cross the band, or the macro grid adds its own Metal5 straps there.
     - Sign-off's macros and grid checks, and CI's unconnected-supply check.
   * - DR-12
     - The victim buffer is 784 um long with its pins on a long edge. It can't face east in a spine about 600 um tall.
     - low
     - It is placed R0 or MX in the east part of the spine, with its pins toward the spine's centre line.
     - CI's floorplan check of orientation and keep-outs.

Second review
-------------

A second reading of the plan against the requirements gave six more cases. They were found by reasoning, and none had been run when it was found. Each held for the plan as it stood.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - Case
     - Failing case
     - Disposition
     - Covered by
   * - 1
     - A store copies Dirty line L (value v1) to the writeback buffer and makes it Speculative (v2). Memory holds AWREADY low, L is evicted to the victim buffer, and a commit turns that entry Committed. Both buffers now hold L, and if the victim buffer writes first, memory ends with v1 and the committed store is lost. A miss on L may also refill from v1.
     - Fixed in the plan. At most one copy of a line stands outside the banks, because the engine waits until neither buffer holds a line before moving it out, and a read from memory waits while a write of its line is unanswered. The interface specification states the outcome in its section Where requests meet.
     - Bench runs ``test=review`` and ``test=models``, with long write backpressure. Message model.
   * - 2
     - A data double error in a Clean line raises ``ckpt_error``, but a rollback leaves that line valid, so the repeated load fails again without end. A tag double error in a Dirty line is reported as recoverable, and after the rollback the core reads stale data from memory with status OK.
     - Fixed in the plan. A data double error in a Clean line clears its valid flop, and the line is refetched. Loss of committed data raises ``ckpt_lost``, which calls for a restart rather than a rollback.
     - Bench run ``test=ecc``, with error injection into Clean, Dirty and Speculative lines.
   * - 3
     - A commit turns the victim buffer's entries Committed at once, and they start to overwrite the previous checkpoint in memory. A load still in flight then finds a double error in a Speculative line. The commit completes anyway, and the rollback that ``ckpt_error`` asks for returns to the damaged epoch.
     - Fixed in the plan. Entries stay Speculative until the operation is applied, unless a miss is parked. An error before any early commit turns the commit into a rollback, with ``ckpt_failed`` high alongside ``ckpt_ack``. An error after an early commit raises ``ckpt_lost``. The restart that this last case needs is listed as a weakness in the plan.
     - Bench run ``test=ecc``, injecting errors during a commit drain with and without a parked miss. Message model.
   * - 4
     - ``cfg_rst_n`` asserted asynchronously just before a ``clk`` edge clears the injection settings inside the setup window of running bank flops. ``rst_n`` alone can leave a torn value in a register read from ``cfg_clk``.
     - Fixed in the plan and in the reset synchronizer. Assertion is synchronous as well as release, the paths from each synchronizer are timed as recovery and removal, and the minimum lengths in the interface specification allow for it.
     - Bench run ``test=reset``, with each reset alone and together at minimum length and in each cycle of a control transfer. Sign-off's slack check in every mode: recovery and removal met in run signoff-1, and every check met in run timing-3.
   * - 5
     - The scan constraints fix ``scan_en`` at 1, so only shift paths are timed with the muxed clock. The capture paths between ``clk`` flops and the muxed ``cfg_clk`` flops are timed in no mode, and a late muxed branch captures the new value.
     - Fixed in the constraints. The ``shift`` mode leaves ``scan_en`` without a case value. Shift and capture paths are both closed for setup and hold.
     - Sign-off's slack check in mode ``shift`` at every corner: setup met in run signoff-1 (+1.449 ns at slow), and setup and hold met in runs timing-3 and signoff-3. Run timing-2, with the control clock delayed behind the mux, showed 175 hold misses there, which is the case this mode exists to catch.
   * - 6
     - With the victim buffer full, port 0's first load to a missing line parks, and three more loads to that line join behind it and fill the shared miss queue. X then issues nothing into the bank, and port 1's hits there wait until the next checkpoint.
     - Fixed in the plan. Each port has its own share of three miss-queue entries in every pipeline (two, first chosen, held a port issuing every cycle to two thirds of the rate), and the room check counts only the requesting port's share. A port that queues behind another port's parked line also stalls in that pipeline once its share is full.
     - Bench run ``test=review``. Pipeline model.

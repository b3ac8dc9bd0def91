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
     - The floorplan script derives the outline from the synthesized area, with the flops counted at their scan size. Since the RTL freeze the outline is fixed at that derivation's result for the frozen netlist, 3070.08 um by 1927.8 um.
     - CI's floorplan check of the fixed outline and of starting utilization.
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

Third review
------------

The RTL was changed after the freeze to shorten four long paths. The data and code capture flops load at every edge, the miss engine decodes ``want_next`` from its present state and keeps ``active`` in a flop, the merged word's code is encoded beside the check, and each bank takes its own copy of the apply registers. A third reading of the plan and the changed RTL worked the cases below through each change. They were found by reasoning, and only the merge cases were then written as a bench test. No case gives a response, a line state or a checkpoint outcome that differs from the frozen RTL's. The findings are the gaps in the checks and in the plan's claims. The later power change, which puts the stage registers, the miss queues and the port request queues behind leaf gates of their own (``asyut_clock_gate``), was read as well, in cases 12 to 21.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 24

   * - Case
     - Failing case or case worked
     - Disposition
     - Covered by
   * - 1
     - A data or code capture flop loads at an edge that follows no read of its macro. The wrapper drives ``A_REN`` as the inverse of ``A_WEN``, so a write never passes its data through, and a macro's output moves only at a read, functional or BIST. The flop therefore holds the same word as the old enabled flop in every cycle after the macro's first read, whenever its reader looks.
     - No failing case. Back-to-back reads, a read followed by a write to the same macro, an idle macro whose bank is still clocked, and ``rst_n`` in the cycle after a read all leave the word seen by the next reader as it was.
     - Load data checks in every run. ``test=full_load`` and ``test=random`` for back-to-back reads and writes.
   * - 2
     - Readers of the capture flops: E (load data, merge, error events), the engine's read-out (``read_captured`` one edge behind the read), the BIST compare (two edges behind the command) and error injection, which acts on the write pins alone.
     - No failing case. Each reader looks in the cycle after the capture, as before, and by case 1 a later look would see the same word.
     - ``test=ecc`` (read-out errors of victims), ``test=bist`` (a run that must pass, then traffic), ``test=reset``.
   * - 3
     - The parallel merge code against the code of the corrected merge. The check flips at most data bit i, where the syndrome equals column i, and the encoder is linear. The code of the corrected merge is then the code of the uncorrected merge, with column i added when bit i lies in a kept byte.
     - No failing case. This holds for every syndrome, so for no error, a single error in a kept byte, in a written byte or in a check bit, and for every enable pattern. A double error gives an even syndrome that matches no column, and the write is blocked anyway.
     - Assertion ``merge_code`` in every run. ``test=ecc``, merges into words with errors (new), which fails when the correction is dropped, taken for written bytes as well, or taken for check-bit errors.
   * - 4
     - A merge at E finds a double error in a Speculative line, with a second merge into the same word right behind it.
     - No failing case. ``e_write`` stays low, nothing is written, both merges are answered Uncorrectable and ``ckpt_error`` rises until a rollback. No bench case merged into a word with an error before this review, so ``merge_code`` had only ever compared zero syndromes.
     - ``test=ecc``, merges into words with errors (new).
   * - 5
     - The M-stage store code no longer shares the merge encoder. The old mux chose the merged word whenever a merge was at E, even one blocked by a double error, and a store at M in that cycle would then have written it.
     - No failing case. A store at M never meets a merge at E, because X skips the two cycles behind a merging store and the engine serves with X to E empty.
     - Assertion ``one_data_command`` in every run.
   * - 6
     - ``start`` and ``apply`` in every path of the checkpoint controller: request while idle, the start edge with an error, conversion in the drain, early commit with a parked miss, the drop rule on a rollback, ``ckpt_req`` held after ``ckpt_ack``, BIST closing the ports and ``rst_n`` in mid-operation.
     - No failing case. ``start`` needs ``draining`` low and ``apply`` needs it high, so they are never high together. With ``start`` low, ``commit_error`` reduces to the drain term and the apply terms equal ``rollback_effective``. Every register of the controller is reset by ``rst_n``.
     - Assertion ``apply_terms`` in every run. ``test=review`` (DR-1, DR-4), ``test=models`` (error before an early commit, rollback at 16 offsets), ``test=ecc`` (second review case 3), ``test=random``.
   * - 7
     - Each bank copy drives bank k + j * PIPELINES of pipeline k, as ``state_clk`` and ``bank_busy`` do. The line-state gate is open at the edge that applies the pulse, because ``ckpt_busy`` is high in the cycle before.
     - No failing case. Assertion ``bank_copies`` compares registers loaded from the same term, so the RTL can't make it fail. It only has weight on a netlist, and a wrong bank index would not show in it.
     - Rollback and commit checks of the reference model in ``test=review``, ``test=models`` and ``test=random``.
   * - 8
     - ``want_next`` in each of the 22 states against the old decode of ``state_next``: the exits of RESERVE (slot, drop rule, park), COPY_WAIT and COPY_HOLD, CHOOSE, READOUT, DRAIN, FILL and FAIL_NEXT, and 1 or 0 in the states that always or never hold the bank. The unused state codes give 0 in both.
     - No failing case. ``active`` and ``state`` load from ``state_next`` at the same edges and reset together, so the flop equals the old decode in every declared state. After an upset into an unused code the old decode was high for that cycle and the flop is not, and both return to IDLE at the next edge. No input reaches those codes.
     - Assertions ``want_decode`` and ``active_decode`` in every run. The sign-off coverage check reaches every arm of the new decode.
   * - 9
     - The plan's weakness list says a commit reaches about a thousand state flops, while the new checkpoint text gives 384 flops in each of four banks.
     - Fixed in the plan, which now gives about 1,500 flops, 384 a bank.
     - Reading only.
   * - 10
     - The plan places each apply copy beside the flops it drives, but nothing in the flow places them, and no netlist of the changed RTL was built in this review.
     - Open, low. On route-12 the placer put the copies of pipeline 0's banks about 300 um from the median of their line-state flops and those of pipeline 1's banks 450 um to 640 um from theirs, since their common input comes from the centre. Their paths meet setup in sign-off's reading (run signoff-4), but nothing holds the copies near their banks. A placement region for each copy would.
     - Placement of route-12, read from its DEF.
   * - 11
     - In scan capture the data and code capture flops now load the macro outputs at every capture edge, where a pattern could hold them through the old enable. With the macros outside the scan model those loads are unknown. Clock power of these 640 flops also rises while their pipeline is clocked.
     - Open, low. Neither was measured. The sign-off fault and power checks were not run in this review.
     - Not checked.
   * - 12
     - The X, T, M and D request registers and the response register of each pipeline load on the edge of a gate opened by ``req_valid``, ``x_valid``, ``a_valid``, ``m_valid`` and ``d_valid``, which are exactly their old load enables. Back-to-back requests, a request in the cycle a stage empties, a request served by the engine (``serve_valid`` is part of ``a_valid``) and a merge at E reading ``d_request`` were worked through.
     - No failing case. Each group moved whole behind its gate, none of these registers has a reset, and every reader qualifies them with the valid bit of their stage. A scratch copy whose M gate left out ``serve_valid`` failed ``test=reset`` and ``test=review``.
     - Response and load data checks in every run. ``test=full_load``, ``test=review`` and ``test=models``.
   * - 13
     - Every register of the miss queue (valid, parked, age and block matrices, entries) sits behind a gate opened by ``enqueue_valid``, any ``queue_busy`` or reset. Take, park and dequeue name an entry that the engine picked, which stays valid until its dequeue, and ``slot_busy`` is the OR of the valid bits, so the gate is open at every such edge, including the dequeue of the last entry.
     - No failing case.
     - ``test=review`` (parked misses, DR-1), ``test=models`` and ``test=random``.
   * - 14
     - The port queue's five groups. The first entry loads at ``shift`` or ``load_first``, as the old two branches did, the data groups add ``req_write`` as the old inner condition did, and the second entry loads at ``load_second``. ``entry_valid`` changes only with ``accept`` or ``take``, because entry 1 is valid only with entry 0. ``next_seq`` keeps its own ``accept`` condition, and ``outstanding_next`` equals ``outstanding`` at an edge opened by ``take`` alone.
     - No failing case. No register of a group loads under a condition other than its old one. A scratch copy whose first-entry data gate lacks ``shift`` failed ``test=review`` on load data.
     - Response order and sequence checks in every run. ``test=random`` for a full queue with stores in both entries.
   * - 15
     - The ready register stays on ``clk``. A delivery takes a port from eight unanswered requests to seven with no request, take or delivery in the next cycle. The bound ignores the delivery in its own cycle, so ready rises one edge later with no event to open a gate.
     - No failing case. On the count gate, ready would never rise after reset, because no request can open the gate while ready is low. A scratch copy of the RTL with that change hung in ``test=full_load``, ``test=review`` and ``test=random``.
     - Watchdog in every run. The rise one edge after the delivery is not checked.
   * - 16
     - Reset of the gated groups. The count group and the miss queue take ``rst_n`` on their asynchronous pins, so they reset with their gate closed or the clock stopped, and the root gates above them are open in reset. The synchronized reset changes just after a ``clk`` edge, while the gate's latch is closed. In scan mode the tester drives the reset straight.
     - No failing case. The reset term in the two enables serves only a simulator that gives the reset no falling edge. Removing it from either gate left ``test=reset`` and ``test=review`` passing on a scratch copy, because the simulator starts every register at 0, which is its reset value. It is a listed weakness that no run checks it.
     - ``test=reset`` (``rst_n`` in mid-traffic, at minimum length and in scan mode). Run netsim-5 (no control output unknown after reset on route-12's netlist).
   * - 17
     - A checkpoint drain and apply, and a BIST run. The drain waits on ``outstanding`` and on ``bank_busy``, which reads the gated registers only through the stage valid bits and ``queue_busy``. Apply reaches the line state on ``state_clk``, which did not change. BIST closes the ports and drives the macros on their own pins, so the stage gates stay closed, and its compare reads the capture flops on the pipeline clock.
     - No failing case.
     - ``test=review``, ``test=models``, ``test=bist``.
   * - 18
     - Scan. The RTL ties the gates' test enables to 0, and the scan swap moves every gate test enable driven by a tie cell or by nothing to ``scan_en``. With ``scan_mode`` opening the root gates and ``scan_en`` at 1, every flop behind a leaf gate shifts. In capture the leaf gates follow their functional enables, as the RTL does.
     - No failing case. No RTL run can show it, since the test enables are tied there.
     - Run netsim-5 (eight chains of 1,946 flops flushed on route-12's netlist) and the equivalence proof with ``scan_en`` held.
   * - 19
     - Enable timing. The plan says the kit's gate needs the enable for edge N from a flop loaded at edge N-1, and still says that synthesis infers the leaf gates. The new gates take enables from paths within the cycle: ``a_valid`` after the tag check, queue compare and line state at M (the path that the margins name as the tightest into ``A_MEN``), ``t_join`` into the queue gate, ``deliver`` after the response return trip, and the core request pins through ``accept`` into the port gates. Each ends at the gate's enable pin, whose setup the kit's Liberty times against a clock that arrives earlier than at the gate's flops.
     - Fixed in the plan, whose Clock tree and gating section now gives the rule for these leaf gates and names the four paths. Sign-off times each enable pin with every other path.
     - Sign-off's timing of route-14 (run signoff-5).
   * - 20
     - The plan says the ready register gets a leaf gate, and its list of ungated flops omits it. The RTL keeps the four ready registers on ``clk`` (case 15).
     - Fixed in the plan, which now names the ready registers among the ungated flops. The four flops leave the ungated share well under 10%.
     - Reading only.
   * - 21
     - Glitches. The latch is open while the clock is low and the output is the clock ANDed with the latch, so an enable that settles in the low phase or moves in the high phase gives no pulse. The bench's model of the cell does the same.
     - No failing case.
     - Reading only.

Fourth review
-------------

After release 1.0 the clock enables of the memory interface and the victim buffer were narrowed, so that hits alone no longer clock them, and each miss engine was put behind a leaf gate of its own. The memory gate now opens on ``memory_busy``, any ``engine_busy`` and ``victim_draining``, the victim gate on ``victim_busy``, any ``engine_busy``, ``ckpt_busy`` and ``bist_active``, and the engine gate on any ``queue_busy``, ``engine_busy``, ``engine_busy_before`` and reset. The change was reviewed against the specification. Each case below was worked through the changed RTL cycle by cycle, taking the rule of the plan's section Clocking and busy signals that a root-gated unit sees edge N only if one of its terms was true in the cycle before edge N-1, and the leaf gate's rule that its enable counts in the cycle that ends at the edge.

The cases were then run. Assertions bound into the design hold the gating contract at every edge: while a gate is closed its unit has no request, handshake or unfinished work that needs the edge (the clock-gating testbench's notes, section Gating contract). They held in the eleven runs of the main bench with the assertions bound in, and a case monitor showed which runs reach which case. The cases that no run reached got four runs of their own in the clock-gating testbench. Each assertion was seen to fail on a copy of the RTL with one enable term taken out. No case worked here gives a response, a memory write, a line state or a checkpoint outcome other than the specification's, and in no run did a register that must change miss its edge. The findings are redundant terms, a stale plan and a gap in the main bench.

Runs of the main bench are named by their plusargs, and runs of the clock-gating testbench by theirs with "gating" before them. Counts are those of the case monitor in the four-state simulator at seed 1.

The leaf gates that came next were reviewed the same way, in cases 19 to 31. Each way's data and code capture flops load only at an edge opened by ``data_read``, a flop set at the edge that read that way's macros, functionally or by the BIST. The line-state flops of each bank are split into eight groups of eight sets, each behind a leaf gate opened by an update, mark or touch of one of its sets, by the commit, rollback and BIST clear pulses, and in reset. For the capture gates the reference is the kit's behavioural model of the macro, whose output register moves only at an edge with memory and read enable high on the side that ``A_BIST_EN`` selects. The contract gained an assertion for each kind of gate, nine fault copies each changed one term of one of the two enables, and three runs were added to the clock-gating testbench. ``mark_update`` covers the only cases that no run reached, while ``bist_clear`` and ``lru_order`` were added because the copies without the BIST clear term and without the touch term passed every run of the main bench on its own checks. No case gives a response, a memory write, a line state or a BIST result other than the ungated flops gave, and no fault was found in either change.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case or case worked
     - Severity
     - Fix, or why none
     - Covered by
   * - 1
     - Fill beats in flight. ``read_pending`` holds the memory gate from the edge that accepts the read to RLAST, and the engine stays in FILL until it has taken the last beat. ``r_valid`` and the refill beat from the writeback buffer clear at the edge after their last beat, which is open because ``read_pending`` or ``buffer_fill_active`` was high in the cycle before.
     - none
     - The gate never closes behind a fill beat, since the engine is still busy then.
     - Contract in every run. ``test=axi`` (R backpressure, latencies up to 90 cycles), ``test=review``.
   * - 2
     - A writeback in flight: the push into the writeback buffer, its AXI burst and the B response, with the engine already back in IDLE after a store to a Dirty line. ``wb_entry_valid`` and the write state hold the gate from the first push beat to the B response, and ``writeback_event``, ``write_error`` and ``drain_done`` clear at the edge after it, which the response cycle opened.
     - none
     - The unit's own busy terms cover the whole writeback.
     - ``test=review`` (134 cycles of a write burst with every engine idle), ``test=one_port``, ``test=models``. The gate closing right behind a B response: ``test=one_port`` (7), gating ``test=apply_idle`` (15).
   * - 3
     - A victim in flight: reservation, push, fetch and drain. Counting from the edge that takes the engine out of IDLE, it enters RESERVE at the fifth edge at the earliest, FETCH and MEM_READ at the sixth and PUSH after its read-out, while ``engine_busy`` opens both root gates from the second. A reservation holds ``victim_busy`` until its push ends, and the entry holds it after. An entry turned Committed at edge A opens the memory gate from edge A+2, and its first drain beat needs edge A+4.
     - none
     - Four edges to spare for the engine's first request, and two for a drain's first beat.
     - ``test=models`` (162 pushes, 32 into an otherwise empty victim buffer), ``test=random``, ``test=axi``.
   * - 4
     - A drain of the victim buffer that meets a rollback. ``vb_rollback_now`` frees the Speculative entries one edge after the start, while ``ckpt_busy`` holds the victim gate. The Committed entry under drain stays, so ``victim_busy`` and ``victim_draining`` hold both gates until its B response.
     - none
     - A rollback never touches a Committed entry.
     - ``test=random +seed=2`` (8), gating ``test=drain_apply`` (a stalled drain with AWREADY held low).
   * - 5
     - A commit while a drain is under way, the early commit with ``vb_commit_now`` and ``victims_committed``, victims pushed Committed or dropped during the drain. At the apply ``vb_commit_now`` is high in the cycle after the apply edge, when ``ckpt_busy`` has already fallen, but it changes only Speculative entries and reservations, which hold ``victim_busy``. Entries it turns Committed join the drain behind the one under way.
     - none
     - Every pulse that changes the victim buffer meets a held term.
     - Early commit and Committed pushes in both ``test=random`` runs, ``test=axi``, ``test=bist``, ``test=reset``, ``test=models``, ``test=review``. Dropped victims in ``test=models``, ``test=axi`` and ``test=random``. A commit applied during a drain in gating ``test=drain_apply`` only.
   * - 6
     - A commit applied in the cycle that an engine returns to IDLE, and in the cycle after. The line state takes the apply on ``state_clk``, which did not change. With the apply in the engine's last busy cycle, the entries turn Committed at the edge where ``engine_busy`` falls and ``victim_draining`` takes over at once. With the apply in its first idle cycle and no writeback pending, the memory gate holds back the edge after the entries turn Committed, and the drain's first beat needs an edge three later.
     - none
     - The edge held back has nothing for the memory interface.
     - Gating ``test=apply_idle``, which sweeps the request over the engine's push so that the apply lands in its last busy cycle and in its first idle cycle (once each). No run of the main bench reaches either.
   * - 7
     - A new miss in the cycle after an engine returns to IDLE, and a queue entry parked on a full victim buffer with the engine in IDLE. ``queue_busy`` opens the engine gate for the pick and for a parked entry. ``vb_full`` is a flop of the victim buffer, which holds eight entries or reservations, and so ``victim_busy``, whenever it is set, so it falls at the edge that frees a slot and ``retry_parked`` follows at once.
     - none
     - The queue term alone starts the engine, and a full buffer is always clocked.
     - New miss in the first idle cycle: ``test=review`` (4110) and most runs with misses. Parked entry retried: ``test=models`` (11), ``test=reset``, ``test=random``, ``test=review``, ``test=axi``, ``test=bist``.
   * - 8
     - ``rst_n`` alone in mid-traffic, and the first cycles after it. Every register of the three units takes ``core_reset_n`` on its asynchronous pin. The enable flops reset to 1, so the first edge after the release reaches every unit, where RREADY rises as before, and the engine gate is open in reset through its reset term.
     - none
     - Reset needs no edge, and the first edge is open.
     - ``test=reset`` (a write burst). Gating ``test=reset_units`` (24 offsets around a victim's eviction, and ``rst_n`` in a BIST run) and gating ``test=drain_apply`` (``rst_n`` in a stalled drain), each followed by a request in the first cycles.
   * - 9
     - ``cfg_rst_n`` alone and ``jtag_trst_n`` alone in mid-traffic. Neither reset reaches a term of the three gates. A TAP reset leaves a BIST run going, and ``bist_active`` with it.
     - none
     - Neither domain feeds the changed enables.
     - ``test=reset`` (one of each in traffic), ``test=bist`` (TAP reset during a run).
   * - 10
     - BIST: a start refused, a run and its exit. A refused start raises ``bist_active``, which opens the victim gate with nothing to do. The victim buffer acts on the BIST only from its select, which is in ``victim_busy``, and the BIST enable alone steers the macro's input multiplexer and needs no edge. The exit clears the line state on ``state_clk``, which did not change.
     - low
     - ``bist_active`` in the victim gate is not needed by any register. A copy of the RTL without it passed every run of both benches, the BIST run included. It costs edges only during BIST, so it may stay. ``ckpt_busy`` in the same gate is not needed either, since a checkpoint pulse changes only Speculative entries and reservations, but it predates this change.
     - ``test=bist``. Fault copies in the clock-gating testbench's notes, section Contract seen failing.
   * - 11
     - Scan. ``scan_mode`` forces the root gates open through their test enables. The new engine gate ties its test enable like the other leaf gates, and the flow connects such pins to ``scan_en``, so in capture it follows its functional enable.
     - none
     - The engine gate is built like the miss queue's gate (third review, case 18).
     - Gating ``test=scan_traffic``, 4000 cycles of traffic with ``scan_mode`` high, where the memory interface and the victim buffer take every edge. The ``scan_en`` connection is not reached by any RTL run.
   * - 12
     - Error injection and repair through the engine: tag mending in TAG_CHECK, read-out errors of a victim, error reports of a fill. All happen in states away from IDLE, and none hands work to a root-gated unit that a plain miss does not.
     - none
     - No new interaction with a gated unit.
     - ``test=ecc`` (10 tag mends, 3 read-out errors).
   * - 13
     - AXI error responses. ``r_error`` settles with ``r_valid`` at the edge after the beat, and ``write_error`` is a one-cycle pulse that clears at the edge after the B response, both opened by the state of the cycle before.
     - none
     - Same edges as a clean response.
     - ``test=axi`` (7 failed fill beats, 1 write error).
   * - 14
     - Read-after-write hold in the memory interface. A line whose write is unanswered is complete in the writeback buffer, which serves the read, or in a Committed victim-buffer entry, which the engine fetches. An incomplete writeback entry belongs to the engine of the line's own pipeline, which can't read while it pushes.
     - none
     - The hold is a guard that no port sequence reaches, before and after the change.
     - Not reached by any run.
   * - 15
     - A refill served from the writeback buffer. ``buffer_fill_active`` holds the memory gate, and the engine is in FILL throughout.
     - none
     - Covered by the unit's own busy term.
     - ``test=review`` (3), ``test=reset`` (1), gating ``test=apply_idle`` (2).
   * - 16
     - The engine gate's terms. The engine leaves IDLE only on a pick, while its entry is in the queue, and ``engine_busy_before`` is true in every cycle after a busy one. Either ``engine_busy`` or ``engine_busy_before``, with ``queue_busy``, therefore opens every edge the engine needs. The read-out and fill staging flops that the RTL comment names settle before the engine can return to IDLE, so the edge that ``engine_busy_before`` adds changes nothing.
     - low
     - One of the two terms could go. Copies without either one passed every run of both benches, and a copy without both failed them. Both stay, because the cycle after the return to idle costs one edge a miss and guards a later change of the staging flops. The RTL comment now gives that reason.
     - Fault copies in the clock-gating testbench's notes, section Contract seen failing.
   * - 17
     - The plan's section Clock tree and gating still gives the old enable terms of ``memory_clk`` and ``victim_clk`` in its table of root gates. Its list of leaf gates does not name the miss engines, and its list of leaf-gate enables timed within the cycle leaves out the engine gate's. The table of busy terms in the section Clocking and busy signals has no row for ``engine_busy`` or ``victim_draining``.
     - low
     - The plan's tables and lists now give the new terms, the busy-term rows and the new leaf gates.
     - Reading only.
   * - 18
     - Without ``victim_draining`` the memory interface still takes every drain, one edge late, because ``drain_valid`` is one of its busy terms and stays high until the beat is taken. The only change at the ports is a later AW, and the main bench passed all eleven runs on that copy of the RTL.
     - low
     - The main bench judges no AXI channel's timing. The contract now fails that copy (gating ``test=drain_apply``, at the first drain beat).
     - Gating ``test=drain_apply``, ``test=reset_units``, and the main bench with the contract bound in.
   * - 19
     - Readers of the capture flops, now behind their leaf gates: E (load data, merge, error events and ``merge_code``), the engine's read-out, the BIST compare and error injection. A read at edge N sets ``data_read`` at N, the gate lets N+1 through, and each reader looks in the cycle after N+1: E two edges behind M, the read-out at ``read_captured`` and the compare at ``bist_compare_captured``. Injection acts on the write pins alone.
     - none
     - The wrapper drives ``A_REN`` low at every write, so the macro output moves only at the edges that set ``data_read``, and the flops hold at every edge the word that the ungated flops held.
     - Capture contract in every run. Read-out words in every run with misses (``test=review`` 2416), BIST compares in ``test=bist`` (10240) and gating ``test=bist_clear`` (10240).
   * - 20
     - A write to a way followed at the next edge by a read of the same way or of the other way, and a merge, read at M and written at E two edges later. A write leaves the macro output and ``data_read`` alone, and the read opens its own way's gate at the edge after it.
     - none
     - The flops load the word just read in every order.
     - Same way: ``test=one_port`` (1519), ``test=ecc`` (141) and every other run but ``test=idle``. Other way: ``test=ecc`` (70), ``test=axi`` (4), ``test=reset`` (3), both ``test=random`` runs.
   * - 21
     - The engine's read-out back to back with pipeline reads. The engine reads eight words on consecutive edges with X to E empty, and ``read_slot`` and ``read_way`` follow each read. A store to a Dirty line that merges is read at M three edges after the last read-out read, when the engine serves it, and any other request reaches M later.
     - none
     - Each way's flops load at the edge after their own read, whoever issued it.
     - Pipeline read within three edges of a read-out read: ``test=random +seed=1`` (21), ``test=axi`` (12), ``test=reset`` (10), ``test=bist`` (9), ``test=random +seed=2`` (9).
   * - 22
     - BIST reads and compares. A March read gives the selected slot's memory enable with ``bist.read``, which reads the data and code macros of both ways and sets ``data_read`` of both. The compare reads both ways' flops two edges behind the command, one edge after they loaded. A slot not selected has its BIST memory enable low under ``A_BIST_EN``, and a March write has ``A_BIST_REN`` low, so neither moves an output.
     - none
     - The BIST term of ``data_read`` is needed. A copy without it failed the contract and the BIST result in ``test=bist`` and gating ``test=bist_clear``, and passed the other ten runs of the main bench.
     - ``test=bist``, gating ``test=bist_clear`` (all four banks in turn, both slots of each pipeline).
   * - 23
     - Scan. The capture and group gates tie their test enables like the other leaf gates, and the scan swap connects every gate test enable driven by a tie cell or by nothing to ``scan_en``, by cell and not by name. In capture the capture flops now load only where ``data_read``, itself a scan flop, is set, so a pattern can hold them (third review, case 11).
     - none
     - No change to the flow is needed.
     - Gating ``test=scan_traffic`` (contract held with ``scan_mode`` high). The ``scan_en`` connection is not reached by any RTL run.
   * - 24
     - ``rst_n`` right behind a read, ``rst_n`` alone and the first cycles after reset. ``data_read`` takes ``rst_n`` on its asynchronous pin, so a read at the edge where the synchronized reset asserts is never loaded. The flops keep the word before it, where the ungated flops took the new one. No reader looks before the way's next read, because ``d_valid``, ``read_captured`` and the BIST compare flops reset too. In the four-state simulator the flops are unknown until their way's first read, as the macro output is.
     - none
     - The stale word is never read.
     - ``rst_n`` right behind a read: gating ``test=reset_units`` (8), ``test=reset`` (1). First read with unknown flops in every run. The capture contract counts a way from its first read after reset.
   * - 25
     - Every assignment of the old line-state and LRU blocks against the group enables. Each update, mark and touch assignment sits under the term of its own set's group, the three pulses open every group, and each group keeps the old priority of clear, rollback, commit and then the writes.
     - none
     - No register lost an edge at which it changed.
     - Group contract in every run. Fault copies in the clock-gating testbench's notes, section Contract seen failing.
   * - 26
     - A mark at E and an update or touch at M in one cycle. A merge's mark can't meet M, because X skips the two cycles behind a merging store, and the engine writes the line state only with X to E empty. A load that finds a double error in a Clean line marks it Invalid at E while a request issued two cycles behind it writes or touches at M. In different groups both gates open. In one group, in another set or the other way of the same set, one gate opens and the loop writes both. The same set and way is the overlap, where the store makes the line Speculative and no mark is sent, as before.
     - none
     - Both writes take effect in every pairing.
     - Gating ``test=mark_update`` (different groups 1, one group 2, mark and touch 1). No run of the main bench reaches it, because its error cases issue one request at a time.
   * - 27
     - A touch and an update in one cycle. A store at M touches and updates its own set, and the engine's last fill edge its own line. An engine update at a tag mend or at CHOOSE comes with X to E empty, so no touch from M meets it.
     - none
     - The two always name one set, so one gate serves both.
     - Every run but ``test=idle`` (``test=full_load`` 6232). A touch and an update of different groups is not reached by any run.
   * - 28
     - Commit, rollback and BIST clear with writes pending. The apply comes with every port idle, when an engine at most waits for its pipeline to empty or pushes a copied line out, and writes no line state. The BIST clear comes after the march with the ports closed.
     - none
     - A pulse opens all eight groups, and a write in its cycle would still be dropped as before.
     - Apply in an engine's last busy cycle: gating ``test=apply_idle``. BIST clear: ``test=bist``, gating ``test=bist_clear``. A write in a pulse's cycle is not reached by any run.
   * - 29
     - Reset of the set groups. The group flops take ``rst_n`` on their asynchronous pins, and the reset term of the enable serves only a simulator that gives the reset no falling edge, as those of the miss queue's and the engine's gates do (third review, case 16).
     - none
     - A copy without the reset term passed every run of both benches.
     - ``rst_n`` right behind a line-state write: gating ``test=reset_units`` (1).
   * - 30
     - The main bench does not judge which Clean way a fill replaces, and it checks the line state after a BIST run only by counting fills. A copy of the RTL without the touch term (the LRU bit then moves only with a write in its group) and one without the BIST clear term both passed all eleven runs on the main bench's own checks. Without the clear, a line valid before the run keeps its valid flop after the March has left zero in its tag and data, and a load of tag 0 in its set returns zero.
     - low
     - The contract fails both copies. Gating ``test=lru_order`` and ``test=bist_clear`` now fail them at the ports as well (a second fill of the line hit last, and eight loads answered with zero).
     - Gating ``test=lru_order``, ``test=bist_clear``.
   * - 31
     - The plan's section Clock tree and gating names ``a_valid``, ``t_join``, ``deliver`` and the request pins through ``accept`` as the longest paths into leaf-gate enables. The group gates take ``a_valid`` after the tag check with a multiplexer and a set compare behind it, and the mark from E after the syndrome and the double-error decode. On route-17 the routed checks read +0.273 ns (runs/power-2.rst) for the worst group-gate enable, from the E stage's request through the mark's set decode, the tightest of the new gates, and +5.457 ns for the worst capture-gate enable.
     - low
     - The plan now names the group gates' enable path first among the longest. No timing was run in this review.
     - Routed checks of route-17 (runs/power-2.rst).

Not reached by any run:

- The read-after-write hold of the memory interface (case 14), for the reason given there.
- The memory gate closing behind a fill beat and the victim gate closing behind a fill strobe, which the engine's busy state rules out (case 1).
- The leaf gates' test enables on ``scan_en``. RTL ties them, and no netlist of the changed RTL was built or simulated in this review.
- The engine gate's reset term. Verilator starts the engine's registers at zero, their reset value, and the four-state simulator gives the reset a falling edge from unknown, so no run can show its use (third review, case 16).
- Timing of the new leaf gate's enable path and the power saved. No synthesis, layout, sign-off timing or power run was made for this review.
- ``PIPELINES`` = 4. Only the design's value of 2 was run.
- A touch and an update of different set groups in one cycle, and a line-state write in the cycle of a commit, rollback or BIST clear pulse, which the engine's ownership of the bank and the idle ports rule out (cases 27 and 28).
- The test enables of the capture and group gates on ``scan_en``, for the reason given above.
- The group gates' reset term, for the reason given for the engine gate's.
- Timing of the capture and group gates' enable paths, and the power they save. No synthesis, layout, timing or power run was made in this review (case 31).
- The clock-gating testbench with ``PIPELINES`` = 4. Its capture bindings name both slots of a pipeline, so it builds only with two pipelines.

Fifth review
------------

The derivative with four pipelines (the plan's section Derivative with four pipelines) was reviewed against the requirements and the plan alone, with the budgets recomputed by hand. No tool was run for the review. Its cases, and three that were raised on the derivative's plan before it, are below. Each was then covered by a run of the derivative, named as in its run record, quad-1. Findings reported twice are merged.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case or case worked
     - Severity
     - Fix, or why none
     - Covered by
   * - Q1
     - One-port ratio. The share formula gives a floor of 30.4% with four pipelines (28.4% if the pipelines' share of the full load doubles), but with two pipelines the same formula reads 8.4 points under the measured 54.0%. A pipeline with its root gate open draws about 2.6 mW before any traffic, its queue and engine about 1 mW more, and one port spread over four banks opens all four pipeline gates in most cycles, which puts the ratio at 38% to 44%. The planned fallback, a split of each pipeline's root gate, would change the base as well.
     - high
     - Measured on the derivative's first layout before its outline was frozen: 38.8% of the full load's 90.76 mW of cells, under the 40% limit, so no gate is split and the base's RTL stays as released.
     - ``make power-loads`` on quad-route-1 (run quad-measure-1).
   * - Q2
     - Static drop at the larger full load. With four pipelines busy the macros draw about twice the base's 30.8 mW and the cells about 100 mW. Scaled from the base, the project's solver would read about 1.3% at 1.25 times the full load and the router's, 1.8 times higher on the base, about 2.3% to 2.4%, over the 2% limit.
     - high
     - Solved with the derivative's own full-load activity on its first layout. The full load draws 136.5 mW (45.8 mW of macros), 1.40 times the base's, and the project's solver reads 0.95% on VDD and 0.89% on VSS at 1.25 times. The final stage's grid report, given the same instance powers, reads 1.56% on VDD and 1.55% on VSS at 1.25 times, 1.64 and 1.74 times the project's solver. Every reading is within 2%, so the strap pitch is left as it is.
     - ``make ir-drop`` on quad-route-1 (run quad-measure-1); the final stage's grid report; sign-off's ir check.
   * - Q3
     - Run time and memory. One sign-off run at about 165,000 placed cells can take over 30 GB and about 3.5 hours, so the two configurations' runs cannot overlap, and CI grows if the two flows run one after the other.
     - low
     - ``make signoff`` runs the configurations one after the other. CI runs the two configurations side by side. ``patience`` is set from a measured run of the derivative.
     - Release-3: the base's run took 53 minutes with eight jobs and the derivative's 2 hours 5 minutes with four, one after the other, each with up to about 35 GB in use on the machine; the landing check with both configurations took 1,145 s (ci-14).
   * - Q4
     - The plan's section Sizing parameter still listed the base's throughput as a miss against 3900, while the locked goal of the base is 1950. A derivative netlist built without its define reads two pipelines from CONFIG, and its bench would still pass at about 2000.
     - medium
     - The plan now gives each configuration its own goal. The derivative is signed off against its own locked goal of 3900, which a build with two pipelines fails.
     - Sign-off's goals check on the derivative (bench 4000 per 1000 cycles, run quad-bench-1).
   * - Q5
     - The goal of 3900 allows 100 lost slots in 1000 cycles. A commit idles each pipeline for 7 to 8 cycles, and the first store to a line that a commit left Dirty costs its bank a writeback of about 17 cycles, with four engines sharing two writeback entries and one AXI write at a time.
     - medium
     - None needed. The full-load run, with its commits, gives 4000 hits per 1000 cycles on the derivative.
     - Bench run ``test=full_load`` (run quad-bench-1).
   * - Q6
     - The plan froze the outline at the first placement, while the one-port decision, which could call for an RTL change and a new synthesis, came after it.
     - low
     - The outline is frozen after the one-port measurement. It is the derivation's result for the first synthesis, 3357.6 um by 2109.24 um.
     - CI's floorplan check.
   * - Q7
     - The plan said the 30.4% floor reads 8.4 points under the base's 54.0% (the gap is 23.6 points, and 8.4 is the base's excess over its own floor), and its budget table still gave the cell and flop estimates made before the first synthesis.
     - low
     - The plan's text and budget table are corrected.
     - None beyond the runs above.

The review found these sound on reading: the outline arithmetic and zone widths, the pin pitches of the three edges (2.97 um, 2.1 um and 4.2 um a pin), the rows on each side of the victim buffer, the X trip of 2.7 to 3.1 mm and the R trip of 3.3 to 4.1 mm within their budgets, the root-gate enables' reach, the local apply registers, the read margin without the macro clock advance, the gated share, idle power, the mapping of read IDs to pipelines, the current a tap and the sign-off capacity (142,286 synthesized cells against about 150,000).

Sixth review
------------

We reviewed the four-phase BIST handshake of commit e6313fe against the interface specification (sections Test access and memory BIST, and Resets), the plan (sections Control registers, TAP and BIST, and Resets) and the clocks in the integration notes. Each case was first worked through the RTL cycle by cycle, taking every synchronizer to resolve either way at a boundary. It was then run on a scratch harness built in Verilator. The harness holds the TAP, the engine, the BIST clock gate and the three reset synchronizers. ``jtag_tck`` was run at 20 MHz, 12.5 MHz, 7.3 MHz, 1 MHz and 100 kHz, and at three phases against ``clk``. The simulator models no metastability. Where a case depended on the order of arrival at the TAP, the status, running and acknowledge crossings were given delays within the 8 ns bound of the constraints. Power-up was run in the four-state simulator. Readings are the 26 bits of the MBIST register: 0x000000C for a passed run, 0x0000014 for a refused start and 0x0000004 for a result that ``rst_n`` emptied.

No case hangs, and after every case the next request starts a run. We found one way to lose a result after a TAP reset and two ways for ``rst_n`` to change the status while the TAP copies it, all three low in severity and left open, since each needs the RTL and both layouts changed again. We also found three gaps in the documents, of which the wrong wording of H4 was corrected. The harness is not kept.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case or case worked
     - Severity
     - Fix, or why none
     - Covered by
   * - H1
     - A TAP reset leaves a run going, and the run ends before the third ``jtag_tck`` rising edge after ``jtag_trst_n`` rises. That run shows no result. The running synchronizer restarts from 0, and its first stage takes its first sample at that third edge, after running has already fallen, so the end of the run is never seen. At 20 MHz, a release 141.5 ns before running fell left MBIST at 0x0000000 for good, and a release 154 ns before gave 0x000000C. At 100 kHz the window is 27.5 us. STATUS and BIST_FAILS still report a passed run. If ``rst_n`` abandons the run inside the window, MBIST reads 0x0000000 where the specification gives 0x0000004.
     - low
     - Take the running synchronizer out of the TAP reset, so that it follows the engine through the reset. On the harness a result was then lost only if running fell within 0.83 ``jtag_tck`` periods of the release, that is, before the TAP had left reset, and in the four-state simulator the synchronizer is known from the second ``jtag_tck`` edge. The interface specification should then say that a run left going shows its result only if it ends after the TAP has left reset.
     - No bench run releases the TAP reset shortly before a run ends. Harness sweep of the release from half a period after the fall of running to 10 periods before it, at 20 MHz, 7.3 MHz and 100 kHz. A scratch run of the engine testbench gave MBIST 0x0000000 with STATUS 0x10 for a release 100 ns before the ports reopened.
   * - H2
     - ``rst_n`` can change the status while the TAP copies it. When a run ends, the engine raises acknowledge and keeps the result, and the TAP copies it two or three ``jtag_tck`` edges later. ``rst_n`` clears passed, refused and the fail map whenever it comes, even with acknowledge high. On the harness, fail map bit 20 was given 7.9 ns and the other bits 0.2 ns. With a run that failed bits 0 and 20, and ``core_reset_n`` falling 6.3 ns before the copy edge, MBIST read 0x2000004. That is neither the run's 0x2000024 nor 0x0000004. The copy at the fall of running has the same exposure.
     - low
     - The TAP samples the status at every edge from the event on and keeps the first two consecutive samples that agree. Running reads 1 until then. The status changes at most once before the next request, so the copy is either the run's result or the empty one. On the harness this case read 0x0000004, and every other sweep read as before.
     - Harness only.
   * - H3
     - One run can be copied twice. The TAP takes the end of a run left going by a TAP reset when its request is low and the synchronized running level falls. That condition can also come true just after an answer, if the synchronizer still shows running high at the edge that drops the request. This happens when running reaches the TAP later than acknowledge, which rises one ``clk`` period after running falls. The 8 ns bound ignores clock latency, and running is launched from the BIST clock gate, so no constraint rules this out. With running delayed 8.5 ns, acknowledge 0.2 ns and a 50.93 ns ``jtag_tck``, a capture one edge after the answer read 0x000000C. ``rst_n`` then came, and a later capture with no request read 0x0000004.
     - low
     - Clear ``running_seen`` at an answer, so that a run can't be taken both by its answer and by its end. On the harness no second copy was then seen.
     - Harness only. A layout with short crossing paths does not reach it.
   * - H4
     - The plan's section Control registers, TAP and BIST, the TAP's comment and the crossing row of the qualified status all say that the engine changes the status only at the edge where running falls, or under ``rst_n``. In fact the fail map is written at each target's collect, and all three are cleared at the edge where running rises.
     - low
     - Only the wording was wrong. No copy can fall inside a run, because acknowledge rises only at FINISH or after ``rst_n``, and running falls only at the end of a run or under ``rst_n``. The three texts now say that the status changes only while running is high, at the edge where it falls, or under ``rst_n``.
     - Reading, and the harness trace, in which the fail map changed 41 us into a run.
   * - H5
     - A TMS reset (five cycles with ``jtag_tms`` high) leaves both a pending request and a shown result. After one during a run MBIST read 0x0000002, and 0x000000C when the run ended. After one with a result shown it read 0x000000C. The interface specification says that no result shows after a TAP reset, and it names only ``jtag_trst_n`` as the TAP's reset. The integration notes cover the request but not the result.
     - low
     - State in the interface specification, section Test access and memory BIST, that Test-Logic-Reset reached by TMS leaves the request and the result, and that only ``jtag_trst_n`` clears them.
     - Harness.
   * - H6
     - An Update-DR with bit 0 set is ignored while the request is high, and this includes one that leaves Update-DR at the edge of the answer. No run is made for it, and the next capture shows done with the earlier request's result. The specification does not say what happens to such a request.
     - low
     - State that a request is taken only while running reads 0, so that software reads done before it sends the next request.
     - Harness. Second requests 2, 1 and 0 edges before the answer each gave one run and 0x000000C.
   * - H7
     - ``rst_n`` of 4 cycles around a request, at each ``clk`` edge from 80 ns before to 56 ns after the Update-DR edge. An Update-DR up to 12 to 19 ns after ``rst_n`` rises at the pin reaches the start synchronizer while the engine is still in reset, or at the first edge after it. The answer after reset then takes it, and MBIST reads 0x0000004 with no run. From 20 to 28 ns on, the request starts a run and MBIST reads 0x000000C.
     - none
     - This lies within the two edges by which ``rst_n`` reaches the engine.
     - Harness at 20 MHz (three phases), 12.5 MHz and 1 MHz. ``bist_reset_handshake``, part B.
   * - H8
     - ``rst_n`` during a run, and at each ``clk`` edge from 4 before the fall of running to 8 after the TAP's copy. Before the copy MBIST reads 0x0000004, and after it 0x000000C. For a refused start, with ``rst_n`` at each edge from 64 ns before to 300 ns after its Update-DR, MBIST reads 0x0000014 or 0x0000004. ``rst_n`` with no request leaves MBIST as it was.
     - none
     - Acknowledge keeps its level through ``rst_n``, and the answer after reset is given only while acknowledge is low. A request is therefore never answered twice and never left unanswered. The edge of the copy itself is H2.
     - Harness. ``bist_core_reset``, ``bist_reset_handshake`` parts A and C.
   * - H9
     - ``jtag_trst_n`` of 3 ``jtag_tck`` periods, with ``clk`` running. It was placed around a request (from 20 ns before to 60 ns after the Update-DR edge), during a run, and every half period from 8 periods before the end of a run to 3 after the TAP's copy. A request cut off within 4 ns of its Update-DR never reaches the engine, and MBIST reads 0x0000000 with no run. From 8 ns on, a start level of one cycle starts a run, which the reset leaves going. A TAP reset during a run leaves 0x000000C when the run ends. A TAP reset after the copy clears MBIST to 0x0000000. The window near the end of a run is H1.
     - none
     - The start synchronizer sees the request low for the whole reset. Acknowledge therefore falls within four ``clk`` edges, well before the TAP leaves reset.
     - Harness at 20 MHz (three phases), 12.5 MHz and 1 MHz.
   * - H10
     - A TAP reset leaves a run going, and a new request follows with its Update-DR from 4 edges before to 4 edges after the end of that run. Up to the end, the request is answered by that run (one run, 0x000000C). After the end, a new run starts and also reads 0x000000C.
     - none
     - At FINISH the engine answers if the start level is high. Otherwise it clears active, so that a rising level starts a new run. The TAP ignores the fall of running while its own request is high.
     - Harness at three phases.
   * - H11
     - A second request whose Update-DR leaves 1 to 6 edges after the TAP's copy. Acknowledge is still high when it comes, and the second start is refused. At 20 MHz the request was low for 50 ns. Acknowledge fell 18 ns after the copy and rose again 96 ns after the new request, and the TAP's synchronizer read it low for two periods. Every request got its own run and 0x0000014.
     - none
     - Within the 8 ns bound, acknowledge falls at most 48 ns after the copy edge, and a refused start is answered at least 80 ns after its request. At any rate up to 20 MHz at least one TAP sample therefore sees acknowledge low.
     - Harness at 20 MHz, a 49.4 ns period, 12.5 MHz and 1 MHz.
   * - H12
     - Power-up in the four-state simulator, with every register unknown, all resets low and both clocks running. The TAP's registers are known when ``jtag_trst_n`` falls. The engine's settle counter, active, running and status are known at the second ``clk`` edge, the start synchronizer at the second edge and acknowledge at the third (20 ns). MBIST read 0x0000000 after the resets, and the first request was answered.
     - none
     - The integration notes ask for three ``clk`` edges with ``jtag_trst_n`` low at power-up. The minimum of three ``jtag_tck`` cycles gives that at any rate.
     - Harness in the four-state simulator.
   * - H13
     - The status crossing as a group. The TAP copies the status only at a rise of the synchronized acknowledge or a fall of the synchronized running level. Both come at least one ``jtag_tck`` period after the status last changed. A new run clears the status, but it needs a request, which the TAP raises only after its copy.
     - none
     - Apart from ``rst_n`` (H2) and the crossing order of H3, a copy never meets a change.
     - Harness, every sweep.

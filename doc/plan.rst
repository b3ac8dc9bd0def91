Asyut-L2 plan
=============

Asyut-L2 is the 32 KB shared level-2 cache of a quad-core space controller. The cores recover from an upset by rolling back to their last checkpoint, so the stores of the current epoch are held in the cache until the checkpoint controller commits them, and memory only ever receives committed data. The block is one flat level, ``asyut_l2``, in IHP SG13G2 at 125 MHz, with 21 SRAM macros and about 95,000 placed cells.

What is seen at the ports and registers is given in the interface specification. This plan is the specification of the structure behind them, and the RTL, constraints and layout scripts follow it.

Macro figures below are read from the kit's SRAM views (the slow and fast Liberty and the LEF) and from the kit's datasheet of each macro. Cell area and cell count are the plan's estimates until the first synthesis, whose figures the run records hold. Every figure that rests on an estimate is marked as one.

Organization
------------

Four core ports reach four banks through a 4x4 crossbar. Banks are interleaved by line. Each bank is two-way set-associative with 64 sets of 64-byte lines, which gives 8 KB a bank and 32 KB in all.

.. list-table:: Address fields
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - byte in the 64-bit word, chosen by the byte enables
   * - 5:3
     - word in the line
   * - 7:6
     - bank
   * - 13:8
     - set
   * - 31:14
     - tag (18 bits)

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Contents
     - Size (um)
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8
     - data of one way of one bank, word ``set*8+word``
     - 784.48 x 191.34
   * - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 8
     - SEC-DED codes of that way, bits 6:0 for the low 32-bit half and 14:8 for the high half
     - 236.8 x 191.34
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 4
     - tags of one bank, way 0 in bits 31:0 and way 1 in bits 63:32, each an 18-bit tag with 6 check bits
     - 784.48 x 64.36
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 1
     - victim buffer, eight lines, entry e and word w at address ``e*8+w``
     - 784.48 x 64.36

The macros take 8 x 0.1501 + 8 x 0.0453 + 5 x 0.0505 = 1.816 mm2. Their pins lie on one long edge, and they use Metal1 to Metal4. The victim buffer's codes (14 bits for each of its 64 words) are kept in flops beside it.

Line state is kept in flops, because a macro can't be cleared in one cycle. Each bank has valid, dirty and speculative bits for each set and way and one LRU bit for each set, 64 x 2 x 3 + 64 = 448 flops.

.. list-table:: Line states
   :header-rows: 1

   * - State
     - Valid
     - Dirty
     - Speculative
   * - Invalid
     - 0
     - any
     - any
   * - Clean
     - 1
     - 0
     - 0
   * - Dirty (committed, not yet in memory)
     - 1
     - 1
     - 0
   * - Speculative (stored in the current epoch)
     - 1
     - 1
     - 1

A commit clears all speculative bits in one cycle, and Speculative lines become Dirty. A rollback clears the valid bits of all Speculative lines in one cycle, and they become Invalid.

Sizing parameter
~~~~~~~~~~~~~~~~

``PIPELINES`` sets the number of bank pipelines, 2 by default. With 2, pipeline k serves banks k and k+2, and only the bank addressed in a cycle enables its macros. The other units and all the macros stay at full size whatever the value.

Peak throughput is one hit per pipeline per cycle, which is 4000 hits per 1000 cycles with four pipelines and 2000 with two. The requirements set the size by the pipelines, four planned and two to four accepted, and ask for the value that comes nearest about 95,000 placed cells. The first synthesis gave 133,474 cells with four pipelines (156,933 placed) and 96,582 with two, and the two-pipeline layout placed about 120,000 instances (runs synth-1 and place-6 in runs/). We therefore set ``PIPELINES`` to 2 for the base, whose throughput goal is at least 1950 hits per 1000 cycles, at the full load's peak in a window with no commit. The derivative with four pipelines, in its own section below, holds the goal of 3900.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - port (x4)
     - ``asyut_port``
     - ``clk`` with enables, and ``port_clk[p]``
     - two-entry request queue, eight-entry in-order response buffer, output register
   * - request crossbar
     - ``asyut_request_xbar``
     - ``pipe_clk[k]``
     - round-robin arbitration for each pipeline
   * - response crossbar
     - ``asyut_response_xbar``
     - combinational
     - response return to each port
   * - bank pipeline (x ``PIPELINES``)
     - ``asyut_bank_pipe``
     - ``pipe_clk[k]``, line state on ``state_clk[b]``
     - stages X to E, line-state flops, miss queue, one miss engine
   * - victim buffer
     - ``asyut_victim_buffer``
     - ``victim_clk``
     - eight lines in a 64x64, states Free, Speculative and Committed
   * - memory interface
     - ``asyut_mem_if``
     - ``memory_clk``
     - AXI4 master, two-line writeback buffer, read-after-write hold
   * - checkpoint controller
     - ``asyut_ckpt_ctrl``
     - ``clk``, ungated
     - four-phase handshake, drain, commit and rollback, error outputs
   * - control registers
     - ``asyut_cfg_regs``
     - ``cfg_clk``, counters and error log on ``clk``
     - AXI4-Lite slave, register map, error injection
   * - TAP
     - ``asyut_tap``
     - ``jtag_tck``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST
   * - memory BIST
     - ``asyut_mbist``
     - ``clk`` for the start synchronizer, ``bist_clk`` for the run
     - March C- engine, quiet check, fail map
   * - clock control
     - ``asyut_clock_control``
     - ``clk``
     - root clock gates and their enable flops
   * - wrappers
     - ``asyut_sram_*``, ``asyut_clock_gate``, ``asyut_clock_mux``, ``asyut_sync``, ``asyut_reset_sync``
     - 
     - each SRAM kind, clock gate, clock mux, synchronizer and reset synchronizer

The rules below are the contract between the units. A unit may rely on the others keeping them.

Clocking and busy signals
~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit behind a root gate reports a busy signal from flops. The gate's enable flop samples the busy terms at edge N-1 and lets edge N through, and a unit sees edge N only if one of its terms was true in the cycle before edge N-1. Every busy output must therefore be true from the edge after a unit starts work until at least one edge after its last change of state, and no unit may wait for an input event that arrives while its own terms are all false. A register on a gated clock that must change at an edge where its gate may be closed is put on ``clk`` with an ordinary enable, and synthesis gives it a leaf gate.

.. list-table:: Busy terms
   :header-rows: 1

   * - Signal
     - True while
   * - ``port_busy[p]``
     - the port holds a queued request or an unanswered one
   * - ``bank_busy[b]``
     - a valid request for bank b is in X to E, or a queue entry, an engine operation, a pending sub-word write or a parked miss exists
   * - ``victim_busy``
     - an entry is not Free, a push, fetch or drain is in progress, or a reservation is outstanding
   * - ``memory_busy``
     - a writeback entry or an AXI transaction is in flight, or a read request is pending
   * - ``victim_draining``
     - a victim-buffer entry is Committed, or its drain is under way
   * - ``engine_busy[k]``
     - pipeline k's miss engine is away from IDLE
   * - ``ckpt_busy``
     - from the edge that samples ``ckpt_req`` high until the operation is applied
   * - ``bist_active``
     - from a BIST start request until the run is done

Requests and responses
~~~~~~~~~~~~~~~~~~~~~~

A request travels as ``request_t``.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``port``
     - 2
     - requesting port
   * - ``seq``
     - 3
     - response slot of the port (0 to 7), given at acceptance in request order
   * - ``write``
     - 1
     - store
   * - ``addr``
     - 29
     - address bits 31:3
   * - ``wdata``
     - 64
     - store data
   * - ``be``
     - 8
     - byte enables

Each port shows its oldest queued request as ``head_valid`` and ``head`` from flops. The crossbar raises ``head_taken`` in the cycle in which it issues the head, and the port dequeues it at the following edge.

The request crossbar is combinational in the cycle before X. It runs from the port queue's flops to the X register of each pipeline and to the tag macro's inputs. For pipeline k, a port is a candidate when its head addresses a bank served by k (bank modulo ``PIPELINES`` equals k) and its bit in ``pipe_accept[k]`` is set. The crossbar picks one candidate round-robin, with its pointer flops on ``pipe_clk[k]``. A head can go only to the pipeline its bank maps to.

``pipe_accept[k][p]`` comes from flops in pipeline k. It is low:

- while the engine owns or asks for the bank,
- in the two cycles after a sub-word store was issued into the bank,
- while port p's share of the miss queue could not take all requests of port p in X, T and M plus one more.

Each pipeline has one response register, loaded at the E edge for a hit or by the engine. The response crossbar sends it to port ``rsp.port``, and a port can receive up to ``PIPELINES`` responses in one cycle. The port loads its output register at the next edge when the response is its oldest outstanding one, and otherwise stores it in slot ``rsp.seq`` of its response buffer.

Bank pipeline
~~~~~~~~~~~~~

The line-state flops of bank b run on ``state_clk[b]``, through a leaf gate for each group of eight sets, which opens on a write into the group or on one of the pulses below. A hit thus clocks 56 of the bank's 448 flops. Three one-cycle pulses act on them all at once: ``apply_commit`` (speculative bits cleared), ``apply_rollback`` (Speculative lines made Invalid) and ``bist_clear_state`` (all lines made Invalid). The checkpoint controller gives each bank its own copy of the two apply pulses (``bank_apply_commit[b]`` and ``bank_apply_rollback[b]``).

A request that hits at M is served in the pipeline.

.. list-table:: Stores that hit
   :header-rows: 1

   * - Store
     - Action
   * - all eight bytes enabled
     - data and code macros written at M
   * - one 32-bit half fully enabled, the other not at all
     - that half written at M through the bit mask
   * - any other byte enables
     - read at M, merged at E, written at the E edge, two cycles after M
   * - to a Clean line
     - as above, and the line becomes Speculative
   * - to a Dirty line
     - sent to the miss queue, where the engine copies the line to the writeback buffer before the store writes it
   * - to a Speculative line
     - as above, state unchanged

A merged word's code is not encoded from the corrected word. The encoder takes the merge of the uncorrected word with the store's bytes, in parallel with the check, and the syndrome is added to its result when the corrected bit lies in a byte that the store keeps. The path from the capture flops to the code macro's pins then has no encoder behind the correction, and an assertion compares the code with that of the corrected merge at every merging write.

A request joins the miss queue when it misses, when its tag word has an error, or when its line address matches a queue entry or the engine's current line (design review, DR-2). Each port has a share of ``MISS_SHARE`` = 3 entries in every pipeline, twelve entries in all. Three entries cover a port's requests in X, T and M, so a port issuing every cycle into one pipeline is never held by its own share (with two it ran at about two thirds of the rate).

.. list-table:: Data errors at E
   :header-rows: 1

   * - Line state
     - Single-bit error
     - Double-bit error
   * - Clean
     - corrected in the response
     - Uncorrectable, valid flop cleared
   * - Speculative
     - corrected in the response
     - Uncorrectable, ``error_recoverable``
   * - Dirty
     - corrected in the response
     - Uncorrectable, ``error_recoverable`` and ``error_lost``

A load answered Uncorrectable always pulses ``error_recoverable``.

The engine takes the oldest queue entry that is not blocked. A parked entry blocks the younger entries of its line and nothing else. The engine's steps are:

1. Ask for the bank, which drops ``pipe_accept``, and wait until X to E and any pending sub-word write are empty. The engine then owns the macros.
2. Look the tag and line state up again. If the line is present, serve the access (a load, a store, or a store to a Dirty line with the copy first), answer through the response register and finish.
3. Choose the victim (Invalid, then Clean, then the LRU way). A Speculative victim needs a victim-buffer slot, asked for with ``vb_reserve_valid`` unless ``drop_speculative_victims`` is high. If no slot is granted while ``vb_full`` is high, park the entry with no state changed, set ``parked_ports[p]`` and go on with other entries. Parked entries retry when ``vb_full`` falls.
4. Before a Dirty or Speculative victim moves to a buffer, wait until neither buffer holds its line.
5. Clear the victim's valid flop in the cycle the victim is chosen (DR-3). Read its eight words and codes into the line buffer, correcting single errors. A double error in a Dirty victim pulses ``error_lost``, and one in a Speculative victim ``error_recoverable``.
6. Release the bank to the pipeline. Push a Dirty victim to the writeback buffer and a Speculative one to the victim buffer. A Clean victim is dropped, and so is a Speculative one while ``drop_speculative_victims`` is high.
7. Refill. A victim-buffer entry that holds the line, in any state but Free, is fetched with its codes, which are checked and corrected. The line enters Speculative if the entry was Speculative and Clean otherwise. Any other line is read through the memory interface, which serves it from the writeback buffer or from memory, and the engine computes its codes. An error on any fill beat fails the fill, nothing is installed, and every queue entry of that line is answered Uncorrectable.
8. Own the bank again, write the eight words, the codes and the tag word, set the line state and LRU bit, and serve the entry and the queue entries of the same line behind it.

The engine's request for the bank, which loads the accept flops, is decoded from its present state and the few inputs that move it between holding and releasing the bank, and not from the next state. Its ownership flag, which steers the lookup and the tag view at M, is a register loaded from the next state. Assertions compare both with the state decodes they replace.

A tag error found at M goes through the engine as well. A single error is corrected and written back, and a double error clears that way's valid flop and writes a valid code word. The engine then looks the request up again, once (DR-7).

``bank_dirty[b]`` is high while any line of bank b is Dirty or Speculative.

Error injection acts when ``inject.armed`` is set and ``inject.bank`` is served by the pipeline. The next write into the target macro XORs ``bit_first`` (and ``bit_second`` when ``flip_second`` is set) into the written word, and ``inject_done`` pulses in that cycle.

For BIST, ``bist.enable`` drives ``A_BIST_EN`` of all macros straight from the register ``u_mbist.bist_enable``. The other BIST commands go to the five macros of the bank slot whose ``bist_select`` bit is set. A tag macro has only 64 words, so it gets its memory enable only while address bits 8:6 are zero. Data written is the pattern bit on every bit with every mask bit set. Compare and expected pattern arrive with the read command, and the pipeline delays them to meet the data in the capture flops beside each macro. Each macro has a sticky fail flag (``bist_fail[j]`` bit 0 tag, 1 and 2 data and code of way 0, 3 and 4 those of way 1), cleared while ``bist_select[j]`` is low. Functional macro enables are low whenever the pipeline is idle.

Victim buffer
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signals
     - Rule
   * - ``entry_state``, ``entry_line``, ``full``
     - from flops; ``full`` means no entry is both Free and unreserved
   * - ``reserve_valid[k]``, ``reserve_ready[k]``
     - level from pipeline k; ready pulses for one cycle when an entry is reserved for k, one grant a cycle, round-robin
   * - ``push_*``
     - eight beats, words 0 to 7, valid and ready on each, ``push_line`` constant, ``push_last`` on word 7; the entry becomes Speculative, or Committed when ``push_committed`` is high on the last beat
   * - ``fetch_valid[k]``, ``fetch_entry``, ``fetch_ready[k]``
     - a fetch accepted, then eight beats on ``fill_*`` with ``fill_speculative`` telling whether the entry was Speculative; a Speculative entry is freed after the fetch
   * - ``commit_now``, ``rollback_now``
     - one-cycle pulses; all Speculative entries become Committed, or Free
   * - ``drain_*``, ``drain_done``, ``drain_error``
     - Committed entries written one at a time, eight beats each; the entry is freed when the write's B response arrives, with ``drain_error`` for an error response

A reserved entry is filled by the next push from the pipeline that reserved it. Push writes, fetch reads and drain reads share the single-ported macro at one access per cycle.

Memory interface
~~~~~~~~~~~~~~~~

- A read request names a line. If a writeback entry holds it, the eight beats come from that entry. Otherwise an AR goes out with ARID equal to the bank, eight beats INCR from word 0.
- A read of a line whose write is in flight (in a writeback entry, or in the victim-buffer drain being written) waits until that write is answered, because AXI orders reads and writes on separate channels.
- R beats go to pipeline RID modulo ``PIPELINES``, with ``fill_error`` on a beat whose RRESP is not OKAY. Each pipeline has at most one read outstanding.
- The writeback buffer holds two lines in flops. A push is granted only when an entry is free, to one pipeline at a time for a whole line. An entry is valid from its first beat until its write's B response.
- Writes go one burst at a time (AW, eight W beats, B), with AWID 0 and all strobes set, from the writeback buffer or the victim-buffer drain, oldest first. ``write_error`` pulses on a B response that is not OKAY.

Checkpoint controller
~~~~~~~~~~~~~~~~~~~~~

The controller is ungated. It starts an operation at the first edge that samples ``ckpt_req`` high while ``ckpt_ack`` is low and ``ckpt_req`` has been seen low since the last operation. At that edge it drops ``port_open`` for all four ports (a register). ``port_open[p]`` is also low while a miss of port p is parked, while the BIST closes the ports, and in reset.

When all ports are idle (nothing queued and nothing unanswered) it pulses ``apply_commit`` or ``apply_rollback`` for one cycle, raises ``ckpt_ack`` and reopens the ports. ``ckpt_ack`` falls at the edge after ``ckpt_req`` is sampled low.

The apply pulse reaches the 384 valid, dirty and speculative flops of each bank. Its register is therefore copied once for each bank, with the same inputs, and each copy is placed beside the flops it drives. The copies load from the drain state, the port idle flags and the error flags alone. They leave out the start term, which is never true while an operation is applied, so no checkpoint pin reaches them in the same cycle. Synthesis keeps the copies apart, because it keeps equal registers, and an assertion checks that each copy equals ``apply_commit`` or ``apply_rollback``. The handling of the victim buffer and of errors during an operation is given under Misses, victims and checkpoints.

Control registers, TAP and BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The control registers run on ``cfg_clk``. Counters and the error log capture one-cycle pulses on ``clk`` and are read from ``cfg_clk``. The two clocks are related and their rising edges aligned, so a value is read at a ``cfg_clk`` edge that is also a ``clk`` edge, with no synchronizer. The injection settings are a ``cfg_clk`` register, and ``armed`` clears when an ``inject_done`` pulse is seen.
- The TAP runs on ``jtag_tck``. An Update-DR of the MBIST register with bit 0 set raises the request level ``bist_start_request``, which stays high until the synchronized ``bist_acknowledge`` rises. The handshake is four-phase, and the engine holds the acknowledge high until the request falls, so every answer holds until the TAP has seen it at any ``jtag_tck`` rate. The TAP reads the BIST status at that rise and, with no request high, at a fall of the synchronized ``bist_running``, which is the end of a run left going by a TAP reset. The engine changes the status only while running is high, at the edge where it falls, or under ``rst_n``. Both synchronizers restart from 0 with the TAP, so a level that the engine left high shows no event.
- The BIST engine synchronizes the request on ``clk`` and starts a run on its rising level. The request synchronizer and the acknowledge have no reset. The synchronizer follows the TAP's request, which the TAP reset clears, and the acknowledge falls while the request is low, so ``rst_n`` leaves both as they are. A request still high and not yet answered when ``rst_n`` ends is answered by the acknowledge with no run, with passed, refused and the fail map at 0. A request that rises during a run is answered by that run. On a start it closes the ports and waits for the units to go quiet. If any line is Dirty or Speculative the start is refused and the ports reopen. Otherwise it sets ``bist_enable``, runs March C- over each bank's five macros in parallel and then over the victim buffer, collects the fail flags, pulses ``bist_clear_state``, reopens the ports and raises the acknowledge. Every memory enable is low for one cycle around each change of ``bist_enable``, as the macro datasheet requires (DR-8).

Hit pipeline
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Capture edge
     - Work
     - Placed in
   * - P
     - 0
     - the port queue takes the request
     - west zone
   * - X
     - 1
     - arbitration, the request crosses to its bank, the tag macro starts
     - spine
   * - T
     - 2
     - tag word captured in flops against the tag macro's pins
     - spine
   * - M
     - 3
     - tag compare and syndrome in parallel, line state, only the hit way's data and code macros start
     - spine
   * - D
     - 4
     - data and code words captured in flops against the macros' pins
     - bank street
   * - E
     - 5
     - way select, SEC-DED correction, sub-word merge, response register
     - bank street
   * - R
     - 6
     - the response crosses to the port and loads its output register
     - west zone

The latency is counted from the edge that samples the request handshake to the edge at which the core samples the response.

.. list-table:: Latency of an uncontended hit
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - ``core_req_valid`` and ``core_req_ready`` sampled high, request into the port queue
   * - 1
     - X register loaded, tag macro clocked
   * - 2
     - tag word captured (T)
   * - 3
     - compare done, hit way's macros clocked (M)
   * - 4
     - data and code captured (D)
   * - 5
     - corrected word in the response register (E)
   * - 6
     - port output register loaded, ``core_rsp_valid`` high (R)
   * - 7
     - response sampled by the core

The hit takes 7 - 0 = 7 cycles, which is exactly the specification's limit. No stage can be added anywhere between the port and the output register. The response buffer is bypassed when the response is the port's oldest. The longest return trip, from an east bank street to the west zone, is about 3 mm and is estimated to use about half of its cycle at the slow corner, so no repeater stage is planned.

Misses, victims and checkpoints
-------------------------------

Misses
~~~~~~

A miss enters its port's share of the bank's miss queue. At M the line address of each request is compared with the queue and with the engine's current line, and a match joins the queue behind that entry, hit or not. Two misses therefore never fill one line twice, and a load never passes an older store to its line (DR-2). The engine looks the line up again when it starts an entry, so an entry whose line has arrived meanwhile is served as a hit.

Between choosing the victim and writing the fill, the engine gives the bank back to the pipeline, and hits go on during the memory latency. A request for the victim's line misses and is served from where the victim went.

Per-port shares
~~~~~~~~~~~~~~~

A full victim buffer parks a miss with no state changed, closes its port and raises ``ckpt_vb_full``. Requests of the same port to the same line join behind the parked entry. With one queue shared by all ports, such a port could fill the queue and stop every other port's hits in that bank until the next checkpoint (design review, section Second review, case 6). Each port therefore has its own share of three entries, and the room check that drops ``pipe_accept[k][p]`` counts only port p's share and port p's requests in X, T and M. The requesting port stalls, and so does a port whose requests to the parked line have filled its own share, since they wait behind the parked entry (the message model showed this).

One copy outside the banks
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before a Dirty or Speculative line moves to the victim buffer or the writeback buffer, the engine waits until neither buffer holds that line. At most one copy of a line therefore stands outside the banks, and memory receives the versions of a line in the order they were made. Without this rule a committed store could be lost when a line copied to the writeback buffer is later evicted to the victim buffer and drained ahead of the older copy under write backpressure (design review, section Second review, case 1). A read of a line from memory also waits while a write of that line is unanswered.

Checkpoint operation
~~~~~~~~~~~~~~~~~~~~

The handshake is four-phase and is given in the interface specification, section Checkpoint handshake (DR-4). Inside the block an operation runs in four steps:

1. The ports close at the first edge that samples ``ckpt_req`` high. Every request accepted up to that edge belongs to the ending epoch.
2. These requests are answered. Misses, fills, writebacks and parked misses complete first (DR-1).
3. The operation is registered at each bank and applied there in one cycle. A commit clears the 4 x 128 = 512 speculative bits, and a rollback clears the valid bits of the Speculative lines among 512 more.
4. ``ckpt_ack`` rises and the ports reopen in the same cycle.

During a commit the victim buffer's Speculative entries stay Speculative until the operation is applied, so the previous checkpoint in memory is untouched while the drain may still fail (design review, section Second review, case 3). If a miss is parked on a full victim buffer during the drain, the controller pulses ``vb_commit_now`` at once and holds ``victims_committed`` high until apply. The entries then drain to memory, and a Speculative victim evicted during the drain enters the victim buffer as Committed. Parked misses therefore always find a slot, and the drain can't deadlock.

A rollback pulses ``vb_rollback_now`` at its start and holds ``drop_speculative_victims`` high until apply. The victim buffer's Speculative entries are freed at once, and a Speculative victim evicted during the drain is dropped, because memory holds its committed copy.

Error outputs
~~~~~~~~~~~~~

A double error in a Clean line is repaired from memory by clearing the line's valid flop, so a repeated load refetches it (design review, section Second review, case 2). Loss of committed data can't be repaired by a rollback, so it is reported on its own output, which calls for a restart.

.. list-table::
   :header-rows: 1

   * - Output
     - Set by
     - Cleared by
   * - ``ckpt_error``
     - ``error_recoverable`` (a load answered Uncorrectable, a data double error in a Speculative or Dirty line, or a double error in a Speculative tag or victim)
     - an applied rollback
   * - ``ckpt_lost``
     - ``error_lost`` (a double error in a Dirty line's data or tag, or in a Dirty victim), a write error response, or such a held error during a commit after an early commit
     - ``rst_n`` only
   * - ``ckpt_failed``
     - an uncorrectable error on Speculative data, held from its cycle until a rollback is applied, at a commit's start or during its drain before any early commit; the commit is turned into a rollback
     - the end of the handshake
   * - ``ckpt_vb_full``
     - any parked port (a register)
     - the last parked miss taking its slot

The outcome for each error and line state, as seen at the ports, is tabulated in the interface specification, section Errors and their outcome.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Period in ``mbist``
     - Domain
   * - ``clk``
     - 8 ns
     - 40 ns
     - 8 ns
     - everything not listed below
   * - ``cfg_clk``
     - 16 ns, rising edges aligned with ``clk``
     - 40 ns
     - 16 ns
     - control registers
   * - ``jtag_tck``
     - 50 ns, asynchronous
     - 50 ns
     - 50 ns
     - TAP

``cfg_clk`` is half of the core clock and comes from the chip's clock generator. Paths between the two clocks are therefore timed and have no synchronizers. The BIST start and status cross between ``jtag_tck`` and ``clk`` through two-flop synchronizers with a four-phase handshake. Those crossings and the three reset inputs are bounded by a maximum delay of one core period (8 ns) with no hold check. No multicycle path and no false path is planned inside one clock.

Resets
~~~~~~

``rst_n``, ``cfg_rst_n`` and ``jtag_trst_n`` each pass through a two-stage reset synchronizer in their domain (``core_reset_n``, ``control_reset_n`` and ``tap_reset_n`` inside). The core and control synchronizers sample the pin like data, so assertion is synchronous as well as release. The TAP's asserts at once and releases on ``jtag_tck``, as a TAP reset usually does. Registers take the synchronized reset on their asynchronous reset pins, and the paths from the synchronizer to them are timed as recovery and removal in their own domain. In scan mode a mux cell beside each synchronizer passes the pin straight to its registers. It is instantiated as a kit cell, like the clock mux, so that synthesis cannot merge it into logic that reads the pin elsewhere.

Synchronous assertion is needed because ``clk`` and ``cfg_clk`` are related and timed with no synchronizers. An asynchronous assertion of ``cfg_rst_n`` just before a ``clk`` edge would clear the injection settings inside the setup window of running bank flops, and ``rst_n`` alone could leave a torn value in a register read from ``cfg_clk`` (design review, section Second review, case 4). A reset of one domain now leaves the other working.

A synchronized reset needs its clock running, and it asserts two edges after the pin falls. The minimum length of each reset, which covers the synchronizer and the pipelines and handshakes the reset must clear, is given in the interface specification, section Resets. No port accepts a transfer while the logic behind it is in reset. ``rst_n`` is also the reset of the memory link and of the L1 side of the core ports, and ``cfg_rst_n`` that of the control link, because AXI resets both ends of a link together.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - Settings
   * - ``func``
     - as above
     - ``scan_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``cfg_clk`` at 40 ns, ``jtag_tck`` at 50 ns
     - ``scan_mode`` = 1, ``scan_en`` free
   * - ``mbist``
     - as in ``func``
     - ``scan_mode`` = 0, ``scan_en`` = 0, ``bist_enable`` = 1

In scan mode the clock mux ``u_cfg_clock_mux`` gives the ``cfg_clk`` flops ``clk``, the test enables of the clock gates are forced on, and the reset synchronizers are bypassed so that the tester drives the resets.

The ``shift`` mode leaves ``scan_en`` without a case value. With ``scan_en`` fixed at 1, only shift paths would be timed with the muxed clock, and the capture paths between ``clk`` flops and the muxed ``cfg_clk`` flops would be timed in no mode. A late muxed branch could then capture the new value in the capture cycle while both modes sign off clean (design review, section Second review, case 5). With ``scan_en`` free, shift and capture paths are both closed for setup and hold.

The layout flow repairs timing in one set of constraints. It reads the ``func`` constraints with ``scan_en`` freed again, so that the shift paths get their hold repair at the functional clocks. Sign-off's ``func`` mode holds ``scan_en`` at 0, as the mission does, and the ``shift`` mode closes the shift paths. With ``scan_en`` free in ``func``, nearly every register had counted as a port register in sign-off's port-skew check.

Eight scan chains are balanced by location after global placement and stitched by script, with a buffer tree on ``scan_en``. The TAP stays off the chains, the first stage of each synchronizer stays a plain flop, and no chain ends on one.

Clock tree and gating
---------------------

``clk`` enters at the north centre and runs as a trunk to the centre of the spine. The root-level gates hang off the trunk.

.. list-table:: Root gates
   :header-rows: 1

   * - Gate
     - Count
     - Enable terms
   * - ``port_clk[p]``
     - 4
     - ``core_req_valid[p]`` and ``core_req_ready[p]``, or ``port_busy[p]``
   * - ``state_clk[b]``
     - 4
     - the bank's enable below
   * - ``pipe_clk[k]``
     - ``PIPELINES``
     - OR of the enables of the banks it serves
   * - ``memory_clk``
     - 1
     - ``memory_busy``, any ``engine_busy``, or ``victim_draining``
   * - ``victim_clk``
     - 1
     - ``victim_busy``, any ``engine_busy``, ``ckpt_busy`` or ``bist_active``
   * - ``bist_clk``
     - 1
     - ``bist_active``

The kit's clock gate (``sg13g2_slgcp_1``) latches its enable while the clock is low, so the enable for edge N must come from a flop loaded at edge N-1. The enable of bank b is loaded at edge 0 from the request pins, so that a request accepted at edge 0 clocks X at edge 1 (DR-5). It is the OR of:

- a request handshake on any port whose bank bits address b,
- any port queue holding a request for b,
- ``bank_busy[b]``,
- ``ckpt_busy``,
- ``bist_active``.

The enable flops sit beside the port registers, at their clock latency, and their outputs have most of a cycle to reach the root gates. Each port's request queue and outstanding counter sit behind leaf gates of their own, opened only by the events that load them, and a port's response buffer and output register are behind ``port_clk[p]``. The ready register stays on ``clk``, because it can change in the cycle after a delivery with no event of its own. A bank with no request enables no macro.

Only a miss engine hands work to the memory interface and the victim buffer, and it leaves IDLE at least one cycle before its first request to either, so its state flop opens their gates in time. Fill beats, write responses and drains then follow from the units' own busy terms. Hits alone therefore leave both units unclocked (runs/power-2.rst).

Synthesis infers leaf gates for register groups with enables, and the RTL instantiates leaf gates for the pipeline stage registers, the miss queues, the miss engines, the data and code capture flops, the line-state set groups and the port queues (runs/power-1.rst and runs/power-2.rst). A miss engine's gate opens with a queued entry and while the engine is away from IDLE. It also opens in the cycle after the engine returns there, which no register needs, since the read-out and fill staging flops settle before the engine can reach IDLE, but which keeps the gate right if those flops change. Each way's capture flops load only at the edge after a read of that way, because the macro holds its output until its next read. The enables of these leaf gates are formed within the cycle, unlike the root gates' enable flops, so each is a timed path into the gate's own enable pin, whose clock arrives earlier than at the gate's flops. The longest are the E stage's request through a store's set decode into the line-state group gates (+0.273 ns after the tree on route-17, runs/power-2.rst), ``a_valid`` after the tag check at M into the M-stage gate, ``t_join`` into the queue gate, ``deliver`` into the port's count gate and the core request pins through ``accept`` into the port gates. Sign-off times them with every other path. Only the gate-enable flops, the ports' ready registers, the reset synchronizers, the checkpoint controller's state and the TAP stay ungated, which must be under 10% of the flops (the specification asks for at least 90% behind gates). The test enable of the root gates is ``scan_mode``, and that of the leaf gates is ``scan_en``. The leaf gates thus open for shifting, and in capture their registers load only when enabled, as in the RTL.

Macro clock pins are tapped as near as the tree allows to 0.5 ns ahead of their bank's flops at the slow corner. That gives the read more room and cuts the hold fix on the macro inputs. The margins of Sizes and margins take the advance as measured, 0.19 ns to 0.62 ns on route-14. ``A_BIST_CLK`` is on the same net as ``A_CLK``.

In the flow, the tree builder drives the trunk from the north pin to the root gates, which are placed at the centre of the core, and builds the trees below them with at most eight loads a net. The macros' clock pins are taken off their gated nets before the tree is built. Afterwards each macro gets a buffer of its own beside its clock pin, fed from the level of its gate's tree that comes nearest the advance. Placement estimates and extraction differ on these short branches, so the advance is set on the estimates and measured after routing (runs route-1 and measure-2).

Sign-off holds every register that a block port reaches within 0.5 ns of those registers' mean latency, and the heads and tails of the scan chains are among them wherever the stitch puts them. After the macro clocks, each such register more than 0.35 ns from the mean is moved to the net of its own gated tree whose driver comes nearest the mean (run route-13). No register is clocked early. Up to route-9 the flow advanced the few registers that launched the paths still failing after the tree (the miss engines' state, the capture flops and the apply register), which broke sign-off's port skew limit. The RTL now keeps those paths short (runs/route-9.rst), and the tree meets setup without it.

``cfg_clk`` reaches the control registers through the clock mux and a short tree of its own, while ``clk`` reaches its registers through the trunk and the root gates. The two clocks are timed together, so delay cells between the ``cfg_clk`` pin and the mux bring the control registers to the core registers' mean latency. In scan mode the mux takes ``clk`` from a leaf of the core tree, which is late enough without them (run route-4).

Floorplan
---------

::

                     north: control, JTAG, scan, clocks, resets (centre gap)
   +--------+-----------------------+--------+-----------------------+--------+
   |        | D0 data      | D0 code|        | D0 data      | D0 code|        |
   |        |     bank 0 street     |        |     bank 1 street     |        |
   |  west  | D1 data      | D1 code| centre | D1 data      | D1 code|  east  |
   |  zone  | tags         |        |  gap   | tags         |        |  zone  |
   |        +-----------------------+        +-----------------------+        |
   | ports, | spine: pipelines, engines, checkpoint  [victim buf]    | memory |
   |  xbar  +-----------------------+        +-----------------------+  AXI   |
   |        | tags         |        |        | tags         |        |        |
   |        | D1 data      | D1 code|        | D1 data      | D1 code|        |
   |        |     bank 2 street     |        |     bank 3 street     |        |
   |        | D0 data      | D0 code|        | D0 data      | D0 code|        |
   +--------+-----------------------+--------+-----------------------+--------+

D0 and D1 are the macros of way 0 and way 1.

- The outline is 1.6 times as wide as it is tall, at 62% starting utilization, derived below from the synthesized cell area (with the flops counted at their scan size) and the macro area. Since the RTL freeze the outline is fixed at 3070.08 um by 1927.8 um (5.92 mm2), the derivation's result for the frozen netlist. The floorplan script still derives it and prints both, places the zones in the fixed outline, and the floorplan check fails on any other die.
- Macros are placed R0 or MX only, pins facing logic. The outer row (way 0) faces the bank street from the die edge, the inner row (way 1) faces it from the other side, and the tag macro sits back to back with the inner row, 20 um from it, facing the spine.
- Bank streets are 140 um tall and open at both ends. They hold the D capture flops against the macro pins and the E stage.
- The spine holds the X, T and M stages, the line-state flops, the miss engines and the checkpoint controller. The victim buffer is placed R0 or MX in the east part of the spine, pins toward its centre line, with about 240 um of rows or more on each side (DR-12).
- West edge: core ports 0 to 3 from the north, each port's request pins and then its response pins, then the checkpoint pins. East edge: the AXI4 channels, in the middle half. North, in the centre gap: control, JTAG, scan, clocks and resets.
- Each macro has a 20 um placement keep-out, and the channels between macros get soft blockages. The channel between the data and code macros of a row is 90 um wide.
- Signal routes cross macros only on Metal5 (east to west) and TopMetal1 (north to south). The bank street's signals to the spine go over the inner row on TopMetal1 and round its ends.
- The floorplan script is Python and finds the macros by query on their masters and instance names.

Power grid
----------

- Metal1 rails follow the rows.
- Metal5 straps run east to west over the whole core and cross the macros' Metal4 supply pins (``VDD!``, ``VSS!`` and ``VDDARRAY!``).
- A 64x64's ``VDDARRAY!`` pins span only 18.9 um of its height (45.47 um to 64.36 um from its pin edge), which a 40 um strap pitch misses about half the time. Each 64x64 is therefore placed where a VDD and a VSS strap cross that band, or the macro grid adds its own Metal5 straps over it (DR-11).
- TopMetal1 straps run north to south from edge to edge.
- The block uses no TopMetal2, which belongs to the chip. The chip feeds each rail through five taps on our TopMetal1, four at the quarter points and one at the centre. These are the block's supply pins and the feed points for sign-off's drop analysis.
- ``VDDARRAY!`` is tied to VDD. The block has one supply and one ground.

The drop budget is derived under Sizes and margins.

Sizes and margins
-----------------

Outline and zones
~~~~~~~~~~~~~~~~~

The core area is the cell area plus the macro area, over the starting utilization. With the plan's estimate of cell area (an estimate until the first synthesis, whose figure the floorplan script uses in its place)::

   macro area    Am = 8 x 150,102 + 8 x 45,309 + 5 x 50,489 um2   = 1.816 mm2
   cell area     Ac = 1.55 mm2 (estimate; 12,000 scan flops of 63.5 um2 take 0.76 mm2)
   core area     A  = (Ac + Am) / 0.62 = 3.366 / 0.62               = 5.43 mm2
   core height   H  = sqrt(A / 1.6)                                 = 1842 um
   core width    W  = 1.6 x H                                       = 2947 um

The banks fix the rest of the plan::

   bank block width    784.48 (data) + 90 (channel) + 236.8 (code)        = 1111.3 um
   bank half height    2 x 191.34 (rows) + 140 (street) + 20 + 64.36 (tag) = 607.0 um
   spine height        1842 - 2 x 607.0                                   = 628 um
   remainder           2947 - 2 x 1111.3                                  = 724 um
   west zone           0.38 x 724                                         = 275 um
   centre gap          0.253 x 724                                        = 183 um
   east zone           724 - 275 - 183                                    = 266 um

In the fixed outline (core 3049.9 um by 1905.1 um) the spine is 691 um tall, and the west zone, centre gap and east zone are 314 um, 209 um and 304 um wide.

The west zone takes the largest share because it holds the four ports with their queues, response buffers and output registers, and the request and response crossbars. The centre gap carries the clock trunk, the north pins and the routes between the two bank columns. The east zone holds the memory interface and its 1,024-bit writeback buffer.

The victim buffer (784.48 x 64.36 um) sits in the east part of the spine with its lower edge 10 um above the centre line, placed R0 with its pins facing the centre line. That leaves 628 / 2 - 10 - 64.36 = 240 um of rows above it and 324 um below (estimate).

All figures in this subsection follow the cell-area estimate. A 10% larger cell area widens the core by about 2% and adds about 40 um to the spine.

Pins
~~~~

::

   west    4 x 174 core port pins + 7 checkpoint pins = 703 over 1842 um   2.6 um a pin, 6 Metal3 tracks
   east    250 AXI4 pins over the middle half, 921 um                     3.7 um a pin
   north   106 AXI4-Lite + 4 clock and reset + 5 JTAG + 18 scan = 133
           over the 199 um centre gap                                     1.5 um a pin, 3 Metal2 tracks

The north edge is the tightest. It fits at three tracks a pin, but a narrower centre gap would need the north pins to spread beyond it.

Bank street
~~~~~~~~~~~

::

   street height      140 um = 2 x 20 um keep-out + 100 um of rows (26 rows of 3.78 um)
   rows per bank      100 um x 1081 um                                   = 0.108 mm2
   street cells       160 capture flops (2 ways x 80 bits) + about 70 response flops
                      + way select, correction, merge and BIST compare  = about 0.04 mm2 (estimate)

The street's cells therefore fill about 40% of its rows (estimate), which leaves room for the hold buffers on the macro inputs.

About 220 signals run between each bank street and the spine. They cross the inner row and the tag macro on TopMetal1, or go round the ends of the inner row::

   TopMetal1 over the bank block     1081 um / 3.28 um pitch             = 329 tracks
   less the supply straps            a 6 um VDD and VSS strap each 60 um
                                     take about 6 of 18 tracks           = about 220 tracks
   90 um channel, Metal2 and Metal4  2 x 90 um / 0.48 um pitch           = 375 tracks
   total                                                                 = about 595 tracks

The capacity is well above the demand (estimate, with the strap widths of the present grid). The global router offers only part of each layer (35% of Metal2, 85% of Metal4), and with 60 um channels it overflowed at the inner rows' channels. That is why the channel was widened to 90 um. Metal5 over the macros is mostly taken by their supply straps and carries few signals across a bank.

SRAM read margin
~~~~~~~~~~~~~~~~

The worst setup path is the 512x64 read into its capture flop. The kit's slow Liberty (1.08 V, 125 C) gives a clock-to-output of 6.42 ns to 6.47 ns for clock slews up to 0.11 ns and a load of 5 fF (the datasheet gives 6.48 ns rising and 6.37 ns falling). The kit's scan flop has no enable, so the data and code capture flops load at every edge. A macro holds its output until its next read, and each reader looks at the flops in the cycle after its read. The outputs therefore go straight into a row of scan flops placed against the pin edge, with no logic between::

   period                                         8.00 ns
   setup uncertainty                             -0.25 ns
   macro clock advance, least measured           +0.19 ns (route-14)
   derate on the divergent clock branches        -0.10 ns (estimate, 5% of about 1 ns each side)
   available                                      7.84 ns

   read, 6.47 ns x 1.05 late derate               6.79 ns
   wire from pin to flop                          0.05 ns (estimate)
   setup of sg13g2_sdfrbp_1                       0.35 ns
   needed                                         7.19 ns

   margin                                         0.65 ns (0.46 ns with no advance)

The plan first counted on an advance of 0.5 ns at every macro. The tree delivers less. Each macro's clock is taken from the level of its gate's tree nearest the target, and the gated trees are too shallow to give 0.5 ns ahead of their own flops. On route-14 the macros ran 0.19 ns to 0.62 ns ahead of the flops behind the same gate at the slow corner, 0.35 ns on average (run measure-14). On route-12, before the tree buffers that feed the macros' own buffers were raised in size, they ran from 0.004 ns behind to 0.60 ns ahead (run measure-13). The margin above is taken with the least measured advance. It would hold with none, because the capture flops take the macro outputs with no logic between. The 512x16 reads in 6.31 ns and the 64x64 in 5.22 ns, and their capture paths have more margin.

The advance is taken off the paths into the macro inputs, so these are budgeted with the largest measured advance. The tightest of those is the M-stage path into ``A_MEN`` of the hit way's macros, whose setup is about 0.46 ns, which leaves 8.00 - 0.25 - 0.62 - 0.46 = 6.67 ns for the compare and the route across the street. The X-stage path through the crossbar into the tag macro has the same budget over a longer route.

Hold at the macro inputs
~~~~~~~~~~~~~~~~~~~~~~~~

The macros' inputs have a negative setup and a long hold. At the slow corner, for slews near 0.06 ns, the Liberty gives a hold of about 1.02 ns on ``A_DIN`` and ``A_BM``, 0.85 ns on ``A_ADDR`` and about 0.35 ns on ``A_MEN``, ``A_WEN`` and ``A_REN``::

                                          A_DIN, A_BM    A_ADDR
   macro hold                               1.02 ns       0.85 ns
   hold uncertainty                        +0.05 ns      +0.05 ns
   macro clock advance, least measured     -0.19 ns      -0.19 ns (route-14)
   derate on the divergent branches        +0.10 ns      +0.10 ns (estimate)
   least delay needed from the launch      0.98 ns       0.81 ns

   clock-to-output of sg13g2_sdfrbp_1,
   0.43 ns x 0.95 early derate              0.41 ns       0.41 ns

   delay to add at each pin                 0.57 ns       0.40 ns (0.41 ns and 0.24 ns at the mean advance of 0.35 ns)

About 1,900 data and mask inputs (448 a bank and 128 on the victim buffer) need this fix, which the hold repair after routing makes at each corner. With the measured advance it takes up to twice the delay a pin that the planned 0.5 ns would have needed (estimate). At the fast corner the macro hold is about 0.40 ns and the measured advance 0.09 ns to 0.31 ns (mean 0.15 ns, run measure-14), so a shortfall of up to 0.3 ns a pin remains for the repair. Sign-off's hold check on route-14 (run signoff-5) is the proof that the repair covered both corners.

IR budget
~~~~~~~~~

The specification allows 2% static drop at 1.25 times the full-load power. Static drop scales with current, so::

   drop at full-load power     2% / 1.25                          = 1.6%
   on each rail at 1.08 V      0.016 x 1.08 V                     = 17.3 mV

Sign-off judges the 1.6% with the power of the ``test=full_load`` bench run and the five taps of each rail as sources. The macros' share of that power can be estimated from the slow Liberty energies. With all four banks hitting each cycle and half the requests full-word stores::

   per bank and cycle   33.0 pJ tag read
                        + (71.7 pJ load + 85.7 pJ store, data and code) / 2   = 111.7 pJ
   four banks           4 x 111.7 pJ x 125 MHz                                = 55.9 mW
   current              55.9 mW / 1.08 V                                      = 52 mA
                        over five taps                                        = about 10 mA a tap (estimate)

The cells' share is not estimated here. It comes from the power check on the same run.

Our own measurement takes the same taps and the full load's window at the typical corner, and scales the drop to 1.25 times the load. On route-12 it gave 9.8 mV on VDD and 10.0 mV on VSS at full load (140.3 mW, 30.8 mW of it in the macros), which is 12.5 mV or 1.04% of 1.2 V at 1.25 times, about half of the 2% (run measure-12). That is also within the 21.6 mV that 2% of 1.08 V allows. The rest of the 2% is left to the chip's grid up to the taps.

Power at partial load
~~~~~~~~~~~~~~~~~~~~~

The specification limits the standard-cell power of one port hitting every cycle to 40% of the full load's. At best, the power above idle follows the traffic. The ports and the pipelines follow it differently. Each port has its own branches, and one active port keeps one of the four open, as each port does at full load. The pipelines serve one hit each a cycle at full load, and one port's single hit a cycle loads them half as much with two pipelines. With idle power Pi, full-load power Pf, and the ports' share Pp of the full load above idle::

   one port, at best    P1 = Pi + Pp / 4 + (Pf - Pi - Pp) / PIPELINES
   as a ratio           P1 / Pf = i + p / 4 + (1 - i - p) / PIPELINES,  i = Pi / Pf,  p = Pp / Pf

   two pipelines        0.073 + 0.321 / 4 + 0.606 / 2          = 45.6%
   four pipelines       0.073 + 0.321 / 4 + 0.606 / 4          = 30.4%

The shares are those of the routed layout of route-17 (run measure-18), where the full load draws 66.95 mW of cells, idle 4.91 mW and the four ports 21.48 mW above idle. With two pipelines the floor is therefore about 46%, and the 40% limit can only be met with four. Power drawn whenever any request flows lifts the ratio above the floor. Registers behind an open gate that load nothing are the largest such term, because a hit stream over all banks keeps every pipeline gate open. The miss queues, the stage registers, the capture flops and the line-state set groups of each pipeline therefore have leaf gates of their own, and each port's request queue has leaf gates opened by the events that load it. The memory interface, the victim buffer and the miss engines are clocked only while an engine works (runs/power-2.rst). On route-17 one port takes 54.0%.

Both loads are measured over the same pattern: a steady stream of alternating loads and full-word stores, then four phases with a commit in mid-stream and one at the end. The full-load and one-port runs mark their windows, so fills and idle time before and after stay out.

Latency
~~~~~~~

The count is given edge by edge under Hit pipeline. It is 7 cycles against a limit of 7, with no cycle to spare.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
   * - synthesized cells
     - about 60,000 to 85,000 with four pipelines (estimate); the first synthesis counted 133,474 with four and 96,582 with two (run synth-1), and the derivative's first synthesis 142,286 (run quad-synth-1)
   * - flops
     - about 12,000 (estimate); 15,658 with two pipelines and 21,907 with four at synthesis
   * - macro area
     - 1.816 mm2
   * - hit latency
     - 7 cycles, limit 7
   * - peak throughput
     - one hit per pipeline per cycle
   * - worst setup path
     - 512x64 read into its capture flop

Derivative with four pipelines
------------------------------

Two pipelines leave one target out of reach. One port hitting every cycle carries half of the pipelines' traffic, so the one-port ratio cannot fall below about 46% (Power at partial load), against the specification's 40%. The derivative builds the same RTL with four pipelines, the count that the requirements plan. Its peak is one hit per bank per cycle, and one port carries a quarter of every unit's traffic. It is a second configuration of the block, signed off and handed off on its own.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - ``PIPELINES``
     - 2, the top's default
     - 4, from the define ``ASYUT_PIPELINES=4`` of its design file
   * - design file
     - design.json
     - designs/asyut_l2_quad.json
   * - sign-off configuration
     - signoff/asyut_l2.toml
     - signoff/asyut_l2_quad.toml
   * - build folder (``make VARIANT=...``)
     - build/asyut_l2/base
     - build/asyut_l2/quad
   * - pipeline k serves
     - banks k and k+2
     - bank k
   * - peak throughput goal
     - 1950 hits per 1000 cycles
     - 3900 hits per 1000 cycles
   * - every other target
     - as specified
     - the same

Selection
~~~~~~~~~

The top's ``PIPELINES`` takes its default from the define ``ASYUT_PIPELINES``, and from 2 where nothing defines it. The derivative's design file is the base's with the define added. Synthesis, the equivalence reference and every simulator file list take the defines of the configuration's design file, so the bench overrides no parameter. It reads the pipeline count from the CONFIG register and holds each pipeline to its share of the peak.

The base must still build as released. With the define in place its synthesized netlist, final netlist and final DEF are byte for byte those of release 1.1, and any flow change that moves them means the base is signed off again.

Outline and zones
~~~~~~~~~~~~~~~~~

The floorplan script derives the outline by the rule of Outline and zones, from the derivative's own first synthesis (run quad-synth-1, 142,286 cells)::

   cell area     Ac = 2,181,923 um2 + 317,912 um2 for 21,902 scan twins  = 2.500 mm2
   macro area    Am                                                       = 1.816 mm2
   core area     A  = (Ac + Am) / 0.62                                    = 6.96 mm2
   core          3337.4 um x 2086.6 um, die 3357.60 um x 2109.24 um       = 7.08 mm2

   spine height        2086.6 - 2 x 607.0                                 = 872.5 um
   remainder           3337.4 - 2 x 1111.3                                = 1114.8 um
   west zone           0.38 x 1114.8                                      = 423.8 um
   centre gap          0.253 x 1114.8                                     = 282.2 um
   east zone           1114.8 - 423.8 - 282.2                             = 408.8 um

The outline is frozen once the one-port ratio has been measured on the first layout and any RTL change that it calls for has been synthesized, and the floorplan check then holds it, as it holds the base's. The bank blocks keep their size, since they follow the macros. The spine gains 182 um of height for the two extra pipelines' stages, queues and engines, and the west zone gains 109 um for the wider crossbars. The north pins get 2.1 um each in the wider centre gap, against 1.5 um on the base.

One pipeline per bank block
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan keeps the base's topology. Pipeline k owns the five macros of bank k, so each bank block holds one pipeline's macros. Its X to M stages and line-state flops belong in the spine beside bank k's tag macro, and its capture flops and E stage in bank k's street. The placer finds these places from the connectivity, as on the base. The four miss engines and the checkpoint controller share the spine, the victim buffer stays in its east part, and the ports and crossbars stay west, the memory interface east.

Clock tree and taps
~~~~~~~~~~~~~~~~~~~

There are four ``pipe_clk`` root gates, one for each pipeline, enabled by its single bank's enable flop by the rule of Clock tree and gating. The root gates sit at the trunk end at the centre of the core. The commit and rollback still reach every line-state flop of the four banks in one cycle, across a die about 9% larger in each direction. The supply taps stay at the quarter points and the centre of the new outline, where the tap script finds them from the die.

One-port power
~~~~~~~~~~~~~~

With the shares of route-17 the formula of Power at partial load gives a floor of 30.4% with four pipelines, or 28.4% if the pipelines' share of the full load doubles with their count. With two pipelines the same formula gives 45.6%, 8.4 points under the measured 54.0%, because each pipeline draws power whenever its gate is open, and one port's stream over the four banks opens every pipeline's gate in most cycles. About 2.6 mW a pipeline with its gate open and about 1 mW more for its queue and engine would put the ratio near 38% to 44%. The ratio is therefore measured on the first layout, before the outline is frozen. If it is over 40%, each pipeline's root gate is split into groups enabled on their own (stages X to M, stages D and E, the miss queue and engine). That change reaches the base too, which is then measured and signed off again. The first layout gave 38.8% (run quad-measure-1, 35.18 mW of 90.75 mW), so the gates stay as they are.

Static drop
~~~~~~~~~~~

With four pipelines busy the macros draw about twice the base's 30.8 mW, and the cells about 100 mW, so the full load is about 1.7 times the base's. The drop scales with it, to about 1.3% at 1.25 times the full load by the project's solver and about 2.4% by the router's, which reads 1.8 times higher on the base and which the integration notes budget with. The drop is solved with the derivative's own full-load activity on its first layout, and the strap pitch over the spine is narrowed where any reading is over 2%. The first layout's full load drew 136.5 mW, 1.40 times the base's, and the drop at 1.25 times read 0.95% on VDD and 0.89% on VSS by the project's solver and 1.56% and 1.55% by the router's (run quad-measure-1), so the pitch stays.

Run time
~~~~~~~~

The command serves about 150,000 synthesized cells at 130 nm, and the derivative has 142,286. One sign-off run at this size can take over 30 GB and about 3.5 hours, so the two configurations' runs go one after the other, with ``patience`` set from a measured run. The first whole run on the derivative (quad-signoff-1) took 2 h 17 min with four jobs and about 25 GB, and ran with ``patience = 4``.

Test plan
---------

The message protocol and the bank pipeline are model-checked in Murphi before their RTL is written, with two small models at the smallest size at which requests collide. One covers the messages between ports, victim buffer, writeback buffer, memory and the checkpoint controller, and treats a message that a state does not expect as an error. The other follows one bank pipeline cycle by cycle, with its tables and only the stalls and bypasses stated here. Both include a full victim buffer with a full miss queue (DR-1), and both check ownership, data, order and deadlock. ``make model`` runs them outside CI, and ``make model-cases`` shows that each of seven rules, changed alone, gives a counterexample. Both models ran clean in under three minutes each (model/README.rst gives the state counts and what each model leaves out). The models settled four rules that are now part of this plan and the interface specification: a victim-buffer entry under a read is not overwritten before the read ends, an error in a commit's drain switches the drain to the rollback rules, the drop and early-commit rules end at the apply, and a port queued behind another port's parked line stalls in that pipeline. Each counterexample is a case of the bench run ``test=models``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it covers
     - Where it runs
   * - bench run ``test=full_load``
     - four ports hitting every cycle, half full-word stores, regular commits; gives ``peak_hits_per_kcycle``, ``hit_latency_cycles`` and the full-load activity
     - CI and sign-off (bench, gatesim, power, goals)
   * - bench runs ``test=idle`` and ``test=one_port``
     - the idle and partial power loads
     - CI and sign-off
   * - further bench runs, to be named
     - random traffic against the reference model with commits and rollbacks; DR-1 to DR-9; the second review's cases; ECC errors through error injection; AXI backpressure and error responses; each reset alone and together at minimum length; a BIST run through the TAP; the models' counterexamples
     - CI and sign-off
   * - memory BIST through the TAP on the final netlist
     - the BIST bench case run on the routed netlist
     - sign-off (gatesim)
   * - scan shift simulation
     - a pattern shifted through each chain of the final netlist
     - the project's own script
   * - four-state simulation after reset
     - no control output is unknown after each reset
     - the project's own script, in the simulator
   * - equivalence
     - the final netlist against the synthesized one and against the RTL; in CI, the last netlist of the flow against the RTL
     - sign-off (equiv, rtl) and CI
   * - floorplan check
     - starting utilization, keep-outs, pin sides, macro orientation, chains, routing layers
     - CI
   * - sign-off
     - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
     - ``make signoff``, outside CI; ``--early`` on the placed design in CI

The project measures with its scripts what sign-off does not:

- idle power under 15% of full load, and one port hitting every cycle under 40%, from the power of the three bench runs on the final netlist,
- at least 90% of flops behind clock gates, counted on the final netlist,
- the scan shift simulation and the four-state simulation above.

The constraints set no slew limit on clock paths, and sign-off's electrical check is the only slew check of the tree. The kit's TopMetal2 spacing rule has nothing to measure in the block, which has no TopMetal2. The block is one level, so the whole drop budget is its own.

Open points and weaknesses
--------------------------

The first list follows from reasoning about the plan. The second comes from the routed runs.

- The hit latency has no cycle to spare. Any stage added between the port queue and the output register breaks the limit.
- The X-stage path runs from the port queue in the west zone through the arbiter to the tag macro of the far bank column, about 2 mm, and loses up to 0.6 ns of its budget to the macro clock advance.
- Root-gate enables come from flops beside the port registers and have to reach gates spread along the trunk within most of a cycle.
- A commit or rollback reaches about 1,500 state flops across the die in one cycle (384 a bank). Each bank has its own copy of the apply register, so the fan-out stays local, but the copies' common inputs still cross the spine within a cycle.
- The north edge has about three Metal2 tracks a pin in the centre gap.
- The bank street's routing capacity is about twice its demand only if the channel between the data and code macros is used as well as TopMetal1.
- If a miss parks during a commit drain and the victim buffer commits early, a later error in that drain can't be rolled back, and ``ckpt_lost`` calls for a restart.
- Synchronous reset assertion needs ``clk`` and ``cfg_clk`` running during their resets.
- The macro clock advance is set at the slow corner and shrinks at the fast corner, where a hold shortfall of up to 0.4 ns a macro input is left to the hold repair.

From the routed runs:

- The macro clock advance came out at 0.17 ns to 0.43 ns at the slow corner (run measure-2), and at 0.19 ns to 0.62 ns, 0.35 ns on average, on route-14 (run measure-14), not 0.5 ns. The gated trees are too shallow to give more, and placement estimates and extraction disagree on the macros' short clock branches. The margins are derived with the measured figures, and the read path no longer needs the advance.
- The ``test=reset`` run failed on the routed netlist of runs signoff-1 and signoff-2, where the scan swap tied the inferred leaf gates' test enable to ``scan_mode``. Their registers then loaded on every edge in scan mode where the RTL's hold. From route-5 on the leaf gates take ``scan_en``, the run passes, and the final netlist is proved equal to the RTL with only ``scan_en`` held.
- The project's routed check read hold misses of up to 0.36 ns on paths that sign-off read as met (runs route-4 and timing-3), because it timed the layout without its wire parasitics. From route-5 on it times the extracted wires and agrees with the router's repair loop.
- The early launch took some miss engine state registers and the checkpoint apply register more than 0.5 ns ahead of the mean register latency, which broke the port skew limit (run timing-4). Through ``scan_en``, then free in the functional mode, nearly every register counted as a port register. The functional mode now holds ``scan_en`` at 0, and the reworked RTL needs no early launch (runs/route-9.rst).
- The ``clk`` skew over all registers was 0.62 ns at the slow corner on route-12 (run measure-13), with 0.54 ns behind pipeline 1's root gate alone, where one-times tree buffers drove loaded nets. With those drivers raised it is 0.41 ns on route-14 (run measure-14), against 0.42 ns in measure-2.
- With two pipelines, one port's traffic takes 78% of the full-load standard-cell power on route-6 (run measure-5), and 68.8% with the leaf gates of the queues and stages on the routed layout of route-12 (run measure-12), against the specification's 40%. Most of the rest was the victim buffer, the memory interface and the miss engines, whose gates opened on any ``bank_busy``, so that they were clocked through every hit. With those gates narrowed and leaf gates on the capture flops and the line state, it takes 54.0% on route-17 (run measure-18), against a floor of about 46% with two pipelines (see Power at partial load).

Asyut-L2 interface
==================

Asyut-L2 is the 32 KB shared level-2 cache of a quad-core controller. Four core ports reach four line-interleaved banks, each two-way set-associative with 64 sets of 64-byte lines. The cores recover from upsets by rolling back to the last checkpoint, so every store of the current epoch stays in the cache until a commit, and memory only ever receives committed data. This note gives what is seen at the ports and registers, fully enough to verify the block from. The structure behind it is in the plan.

Ports
-----

All core, checkpoint and memory signals are sampled and driven on the rising edge of ``clk``. The control port runs on ``cfg_clk`` and JTAG on ``jtag_tck``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 8 ns
   * - ``rst_n``
     - in
     - 1
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - control clock, 16 ns, rising edges aligned with ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - control reset, active low
   * - ``core_req_valid[p]``
     - in
     - 4 x 1
     - request valid of port p
   * - ``core_req_ready[p]``
     - out
     - 4 x 1
     - port p accepts a request at the next edge
   * - ``core_req_write[p]``
     - in
     - 4 x 1
     - 1 for a store, 0 for a load
   * - ``core_req_addr[p]``
     - in
     - 4 x 32
     - byte address; bits 2:0 are ignored
   * - ``core_req_wdata[p]``
     - in
     - 4 x 64
     - store data, byte i on bits 8i+7:8i
   * - ``core_req_be[p]``
     - in
     - 4 x 8
     - byte enables of a store; ignored for a load
   * - ``core_rsp_valid[p]``
     - out
     - 4 x 1
     - one-cycle response strobe
   * - ``core_rsp_rdata[p]``
     - out
     - 4 x 64
     - load data; zero for a store
   * - ``core_rsp_status[p]``
     - out
     - 4 x 2
     - 0 OK, 1 Uncorrectable
   * - ``ckpt_req``
     - in
     - 1
     - checkpoint request
   * - ``ckpt_rollback``
     - in
     - 1
     - 1 for a rollback, 0 for a commit, stable while ``ckpt_req`` is high
   * - ``ckpt_ack``
     - out
     - 1
     - operation done, high until ``ckpt_req`` falls
   * - ``ckpt_failed``
     - out
     - 1
     - with ``ckpt_ack``: a commit was refused and rolled back instead
   * - ``ckpt_vb_full``
     - out
     - 1
     - a miss is parked on a full victim buffer
   * - ``ckpt_error``
     - out
     - 1
     - an uncorrectable error hit the current epoch; a rollback is requested
   * - ``ckpt_lost``
     - out
     - 1
     - committed data was lost; the system must restart from reset
   * - ``m_axi_*``
     - 
     - 
     - AXI4 master, 32-bit address, 64-bit data, 2-bit IDs, all five channels
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave on ``cfg_clk``, 12-bit address, 32-bit data
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``, ``jtag_trst_n``
     - 
     - 
     - IEEE 1149.1 test access port
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 
     - 
     - eight scan chains; ``scan_mode`` is 0 in functional use

Core ports
----------

A request is accepted at an edge where ``core_req_valid`` and ``core_req_ready`` are both high. ``core_req_ready`` comes from a register. It is low during ``rst_n``, while the port is closed for a checkpoint operation or a BIST run, while a miss of this port is parked on a full victim buffer, while its two-entry request queue is full, and while eight of its requests are unanswered.

Every accepted request gets exactly one response, and each port's responses come in its request order. ``core_rsp_valid`` is high for one cycle per response, and the core side accepts every response. A load returns the whole 64-bit word. A store writes the bytes whose enables are set and returns zero data. A store with no enable set is answered OK and changes nothing.

An uncontended hit takes 7 cycles, counted from the edge that samples the request handshake to the edge at which the response is sampled. Each bank pipeline serves one request per cycle, except that a store whose byte enables cover part of a 32-bit half (0x01 or 0x83, for example) holds its pipeline for two more cycles. With ``PIPELINES`` at 4, each bank has its own pipeline, so four ports hitting four different banks are all served every cycle. With ``PIPELINES`` at 2, pipeline k serves banks k and k+2, so the peak is two hits per cycle.

Status is Uncorrectable for a load whose word has a double-bit error, for a request whose line fill got an error response from memory, and for a store that needed a read of a word with a double-bit error. Such a store changes nothing.

Where requests meet
-------------------

Each bank serves requests one at a time in the order in which they win its round-robin arbiter, and the cache behaves as a single memory in that order.

- Two ports on one bank in one cycle are served in successive cycles. Which goes first is free.
- Two ports on one word in one cycle: the order between them is free, and the outcome is that of one of the two orders.
- A store and then a load to one line from one port: the load returns the stored data. Its response comes after the store's.
- A store and then a load to one line from two ports: the order is free, unless the store's response came before the load was issued, in which case the load returns the stored data.
- A fill takes an Invalid way first (way 0 before way 1), then a Clean way, and otherwise the least recently used way.
- Misses to one line fill it once. A request that finds its line in the miss queue or under fill waits behind it, hit or not, so a load never passes an older store to its line.
- A store to a Dirty line (committed, not yet in memory) first copies the line to the writeback buffer, and memory receives the committed value. The line then becomes Speculative.
- A miss whose line is in the victim buffer refills from it. If that entry is Speculative the entry is freed and the line returns Speculative. A line found in a Committed victim-buffer entry or in the writeback buffer is copied and enters the bank Clean.
- At most one copy of a line stands outside the banks. Before a line moves to the victim buffer or the writeback buffer, its bank waits until neither buffer holds it, so memory receives the versions of a line in order.
- A read of a line from memory waits while a write of that line is unanswered.
- A full victim buffer parks the miss that needs a slot, with no state changed, closes that port and raises ``ckpt_vb_full``. Other ports and the bank's other misses go on. A request of another port to the parked line waits behind it, so that port also stops issuing into the bank once its share of the miss queue is full. The checkpoint controller must answer ``ckpt_vb_full`` with an operation, since a parked miss waits for one.
- Each bank pipeline's miss queue holds three misses of each port, enough for the port's requests in flight, so a port issuing every cycle is never held by its own share. A port whose share is full stops issuing into that pipeline, and other ports go on.

Checkpoint handshake
--------------------

The operation follows a four-phase handshake.

1. The controller raises ``ckpt_req`` with ``ckpt_rollback`` stable.
2. The first edge that samples ``ckpt_req`` high closes every port. Every request accepted up to and including that edge belongs to the epoch that the operation ends, and is answered before ``ckpt_ack`` rises.
3. With every such request answered, the operation is applied at each bank in one cycle, and ``ckpt_ack`` rises. The ports reopen in the same cycle.
4. ``ckpt_ack`` stays high until ``ckpt_req`` is sampled low, and falls at the next edge. A new operation starts only after ``ckpt_req`` has been seen low. A ``ckpt_req`` already high when ``rst_n`` ends starts an operation.

A commit makes every store of the ending epoch committed. A rollback restores every word stored in that epoch to its value at the last completed commit (or its value in memory if no commit changed it since reset). Accepted requests of the epoch are completed before a rollback, and their stores are discarded with it. Each byte of a load of the ending epoch that is served during a rollback's drain holds the word's value from before or during the epoch, and the cores discard such loads with the epoch.

During a commit the victim buffer's Speculative entries stay Speculative until the operation is applied. If a miss is parked on a full victim buffer during the drain, those entries turn Committed at once and start draining to memory, and later victims of that drain enter as Committed. A rollback frees the Speculative entries at once, and a Speculative victim evicted during its drain is dropped.

An uncorrectable error that hits Speculative data is held until a rollback completes, as ``ckpt_error`` is, and a commit that starts while it is held or meets one while it drains fails, however soon ``ckpt_req`` followed the error. If no entry was committed early, the commit is turned into a rollback from its start or from the cycle of the error (Speculative entries are freed, later Speculative victims are dropped and nothing is committed early), and ``ckpt_failed`` is high with ``ckpt_ack``. An Uncorrectable answer on other data leaves the commit to complete with ``ckpt_error`` high. If entries were already committed early, the operation completes as a commit with ``ckpt_failed`` low, and ``ckpt_lost`` rises because the previous checkpoint no longer exists.

``ckpt_error`` rises when a request is answered Uncorrectable, and stays high until a rollback completes, including a commit turned into a rollback. Such a commit counts in ROLLBACKS, not in COMMITS. ``ckpt_lost`` rises when committed data is lost (a double error in a Dirty line's data or tag, a write error response from memory, or the case above), and stays high until ``rst_n``. ``ckpt_vb_full`` is high while any miss is parked on a full victim buffer. None of the three waits on core traffic.

Errors and their outcome
------------------------

Each 32-bit half of a data word carries a SEC-DED code, and so does each way's tag.

.. list-table::
   :header-rows: 1

   * - Error
     - Line state
     - Outcome
   * - data, single bit
     - any
     - corrected in the response, status OK, counted
   * - data, double bit
     - Clean
     - Uncorrectable, line invalidated so that the next access refills it, ``ckpt_error``
   * - data, double bit
     - Speculative
     - Uncorrectable, ``ckpt_error``; the line stays until rollback
   * - data, double bit
     - Dirty
     - Uncorrectable, ``ckpt_error`` and ``ckpt_lost``; the line stays valid, and its eviction writes the word to memory as read, with the flipped bits
   * - tag, single bit
     - any
     - corrected, written back, request replayed once, status OK
   * - tag, double bit
     - Clean
     - way invalidated, request replayed once (it misses and refills)
   * - tag, double bit
     - Speculative
     - way invalidated, replayed once, ``ckpt_error``
   * - tag, double bit
     - Dirty
     - way invalidated, replayed once, ``ckpt_lost``

Every corrected and uncorrectable error is counted, and the first one since the log was cleared is logged with its bank, set, way and address.

Memory master
-------------

Fills are eight-beat INCR bursts of 64-bit beats from word 0 of the line (ARLEN 7, ARSIZE 3), with ARID equal to the bank. Writes are eight-beat INCR bursts with AWID 0 and every strobe set, one burst at a time, with W beats following AW. An error response on any beat of a fill fails it: the line is not installed, and every request waiting for it is answered Uncorrectable. An error response to a write loses committed data and raises ``ckpt_lost``. The master accepts any delay on every channel.

Control registers
-----------------

The AXI4-Lite slave answers every access OKAY. Unmapped addresses read as zero and ignore writes. Counters run on ``clk``, wrap at 2^32 and are cleared by ``rst_n`` or by COUNTER_CLEAR.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x41534C32
   * - 0x004
     - CONFIG
     - RO
     - bits 2:0 number of bank pipelines (``PIPELINES``)
   * - 0x008
     - STATUS
     - RO
     - bit 0 a miss parked on a full victim buffer, 1 ``ckpt_error``, 2 ``ckpt_lost``, 3 BIST running, 4 BIST passed, 5 BIST start refused
   * - 0x010
     - ECC_CORRECTED
     - RO
     - corrected single-bit errors, an access with one in each half counting once
   * - 0x014
     - ECC_UNCORRECTABLE
     - RO
     - double-bit errors, an access counting once, here and not in ECC_CORRECTED, when either half has one
   * - 0x018
     - ERROR_LOG
     - RO, W1C bit 31
     - bit 31 valid, 30 tag word, 29 committed data lost, 28:27 bank, 26 way, 5:0 set
   * - 0x01C
     - ERROR_ADDR
     - RO
     - byte address of the logged request (bits 2:0 zero)
   * - 0x020
     - INJECT
     - RW
     - bit 0 armed, 2:1 target (0 tag, 1 data, 2 code), 4:3 bank, 5 way, 12:6 first bit, 19:13 second bit, 20 flip the second bit too
   * - 0x030
     - HITS
     - RO
     - requests that found their line present at M and entered no miss queue
   * - 0x034
     - MISSES
     - RO
     - requests that entered a miss queue
   * - 0x038
     - WRITEBACKS
     - RO
     - lines written to memory
   * - 0x03C
     - COMMITS
     - RO
     - commit operations applied
   * - 0x040
     - ROLLBACKS
     - RO
     - rollback operations applied
   * - 0x044
     - COUNTER_CLEAR
     - WO
     - writing 1 to bit 0 clears every counter
   * - 0x050
     - BIST_FAILS
     - RO
     - the fail map of the last BIST run

A store with no byte enable set never enters a miss queue, so it counts as a hit when its line is present and in neither counter otherwise.

The macro words that error injection addresses are laid out as follows. A data macro word is the 64-bit data word. A code macro word holds the check bits of the low half in bits 6:0 and those of the high half in bits 14:8, and bits 7 and 15 are unused. A tag macro word holds way 0 in bits 31:0 and way 1 in bits 63:32, each as the 18-bit tag (address bits 31:14) in bits 17:0 and its six check bits in bits 23:18.

Error injection is one-shot. Writing INJECT with bit 0 set arms it, and the next write into the selected macro (tag macro of the bank, or data or code macro of the bank and way) flips the given bits of the word written. Bit numbers count within the macro word (0 to 63, or 0 to 15 for a code macro), and a bit beyond it flips nothing though the write still uses up the injection. Target 3 selects no macro and is never applied. BIST writes neither apply nor use up an armed injection. Bit 0 reads 1 until the flip has been applied.

Test access and memory BIST
---------------------------

The TAP has a 4-bit instruction register, reset to IDCODE.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, 0x1A572001
   * - MBIST
     - 1000
     - 26 bits, below
   * - BYPASS
     - 1111 and every other code
     - 1 bit

The MBIST register captures {fail map (bits 25:5), refused (4), passed (3), done (2), running (1), 0}. An Update-DR with bit 0 set requests a run. Running is high from the request until its result is captured, and done is high once a result has been captured since the last request. While running is high, bits 25:3 keep the last captured result. A ``rst_n`` that abandons a run, or a request not yet answered, leaves done high with passed, refused and the fail map at 0, and a ``rst_n`` with no request leaves the register as it was. After a TAP reset no result shows until the next run ends, which may be a run left going by the reset. A run starts only when the cache is quiet: the ports close as for a checkpoint, every unit drains, and if any line is Dirty or Speculative the start is refused, reported, and the ports reopen. A run tests one bank's five macros at a time, then the victim buffer, with a March C- sequence. The ports stay closed during the run, and every line is Invalid afterwards. Fail map bit 5b is bank b's tag macro, 5b+1 and 5b+2 the data and code macros of way 0, 5b+3 and 5b+4 those of way 1, and bit 20 the victim buffer.

Resets
------

``rst_n`` and ``cfg_rst_n`` are asserted and released through a synchronizer in their own domain, so that a reset of one never disturbs the other, related domain. ``jtag_trst_n`` asserts at once and is released through a synchronizer. No port accepts a transfer while the logic behind it is in reset: ``core_req_ready`` and the memory master's valid outputs are low from the second ``clk`` edge that samples ``rst_n`` low, and the control slave's ready outputs from the second ``cfg_clk`` edge that samples ``cfg_rst_n`` low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - ports, pipelines, every line (Invalid), victim and writeback buffers, memory master, checkpoint controller, counters, ERROR_LOG, BIST engine
     - 4 ``clk`` cycles
   * - ``cfg_rst_n``
     - AXI4-Lite slave and INJECT
     - 4 ``cfg_clk`` cycles
   * - ``jtag_trst_n``
     - TAP, to Test-Logic-Reset
     - 3 ``jtag_tck`` cycles

``rst_n`` is also the reset of the memory link and of the L1 side of the core ports, and ``cfg_rst_n`` that of the control link, because AXI resets both ends of a link together. Requests outstanding at ``rst_n`` get no response, and a BIST run in progress is abandoned. A TAP reset alone leaves a BIST run going, and a control reset alone leaves the cache working.

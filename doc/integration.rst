Asyut-L2 integration notes
==========================

Asyut-L2 is the 32 KB shared L2 cache of the quad-core controller, delivered as one flat hard block, ``asyut_l2``, in IHP SG13G2 at 125 MHz. It holds 21 SRAM macros and about 95,000 cells. The planned core is about 2950 um by 1840 um, 1.6 times as wide as it is tall (an estimate from the plan's cell area, see the plan, section Sizes and margins). The hand-off LEF gives the final size.

These notes give what the chip needs to place, feed, clock, reset and test the block. Ports, registers and the behaviour at the ports are specified in the interface specification, and the structure behind them in the plan.

Placement and pins
------------------

The block is meant to sit with its west edge toward the cores and its east edge toward the memory controller.

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Pins
     - Clock
   * - west
     - core ports 0 to 3 from the north, each port's request pins then its response pins
     - 696
     - ``clk``
   * - west, south of the core ports
     - checkpoint handshake (``ckpt_*``)
     - 7
     - ``clk``
   * - east, middle half
     - AXI4 memory master (``m_axi_*``)
     - 250
     - ``clk``
   * - north, centre
     - AXI4-Lite control slave (``s_axil_*``)
     - 106
     - ``cfg_clk``
   * - north, centre
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``
     - 4
     - 
   * - north, centre
     - JTAG (``jtag_*``)
     - 5
     - ``jtag_tck``
   * - north, centre
     - scan (``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``)
     - 18
     - ``clk``

The block routes on Metal1 to TopMetal1 and leaves TopMetal2 to the chip. Pin layers and exact positions are given by the hand-off LEF.

Supply
------

The block has one supply, VDD, and one ground, VSS. The macros' array supply is tied to VDD inside the block. Each rail is fed through five taps on the block's TopMetal1, which are its supply pins.

.. list-table::
   :header-rows: 1

   * - Tap
     - Position (fraction of die width, height)
   * - 1
     - 0.25, 0.25
   * - 2
     - 0.75, 0.25
   * - 3
     - 0.50, 0.50
   * - 4
     - 0.25, 0.75
   * - 5
     - 0.75, 0.75

Each tap lies on the TopMetal1 strap of its rail nearest to that position, so the VDD and VSS taps of one position sit on neighbouring straps. The chip's TopMetal2 grid must land vias on all ten taps.

The block's static drop is signed off at 1.6% of the supply at full-load power, measured from these taps (2% at 1.25 times full-load power). The drop in the chip's own grid up to the taps comes on top of that and must be budgeted by the chip. Where the chip runs TopMetal2 straps over the block, it keeps the kit's TopMetal2 spacing rules itself, since the block has no TopMetal2 of its own.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Relation
   * - ``clk``
     - 125 MHz (25 MHz in scan shift)
     - reference
   * - ``cfg_clk``
     - 62.5 MHz
     - half of ``clk``, from the same clock generator, rising edges aligned with ``clk``
   * - ``jtag_tck``
     - 20 MHz at most
     - asynchronous

Paths between ``clk`` and ``cfg_clk`` are timed, not synchronized. The block was closed with the two clocks aligned at its pins, and the chip must balance ``cfg_clk`` against ``clk`` at the block boundary. Any skew between them there is taken from the paths between the two domains. ``jtag_tck`` may have any phase.

In scan mode the block's ``cfg_clk`` flops are clocked from ``clk`` through an internal mux, and ``cfg_clk`` need not run during scan test.

Port budgets
------------

Each interface has a share of the period outside the block, counted from the mean clock arrival at the block's registers. It applies to inputs and outputs alike, with a minimum delay of 0 ns. The chip's side of each path (launch and route for an input, route and capture for an output) must fit its budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - ``core_*``
     - ``clk``
     - 3.2 ns
   * - ``ckpt_*``
     - ``clk``
     - 3.6 ns
   * - ``m_axi_*``
     - ``clk``
     - 4.0 ns
   * - ``s_axil_*``
     - ``cfg_clk``
     - 8.0 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 20 ns
   * - ``scan_*``
     - ``clk``
     - 40% of the period

Every input was timed as driven by a ``sg13g2_buf_2`` and every output as loaded with 20 fF. Core responses have no ready signal. The L1 side must accept a response in any cycle.

Resets
------

Each of the three resets passes through a synchronizer in its own domain that asserts as well as releases it on a clock edge. The minimum lengths and what each reset clears are given in the interface specification, section Resets. The chip must keep to these rules:

- The clock of a domain must run while its reset is low, for at least the minimum length. With the clock stopped, the reset is not applied.
- ``rst_n`` must also reset the memory controller's end of the AXI4 link and the L1 side of the four core ports. ``cfg_rst_n`` must also reset the master of the control link. AXI resets both ends of a link together, and a reset of one end in mid-burst leaves the other end waiting for beats that never come.
- Requests outstanding when ``rst_n`` falls get no response. The L1s drop them with their reset.
- ``jtag_trst_n`` is also synchronized, and ``jtag_tck`` must run while it is low. Five ``jtag_tck`` cycles with ``jtag_tms`` high reset the TAP as usual.
- At power-up all three resets must be held low with their clocks running.

A reset of one domain alone leaves the others working. A control reset alone leaves the cache serving traffic, and a TAP reset alone leaves a BIST run going.

Checkpoint controller
---------------------

The chip's checkpoint controller drives ``ckpt_req`` and ``ckpt_rollback`` and follows the four-phase handshake given in the interface specification, section Checkpoint handshake. It has these duties:

- Hold ``ckpt_rollback`` stable while ``ckpt_req`` is high, keep ``ckpt_req`` high until ``ckpt_ack`` rises, and start a new operation only after ``ckpt_ack`` has fallen.
- Answer ``ckpt_vb_full`` with a commit or a rollback without waiting on the cores' L2 traffic. A parked miss keeps its port closed until an operation frees space in the victim buffer, so the core behind that port can't reach a checkpoint boundary by itself.
- Answer ``ckpt_error`` with a rollback, again without waiting on the cores' L2 traffic. The ports close at the first edge that samples ``ckpt_req``, and the cache completes the accepted requests itself.
- Treat ``ckpt_failed`` with ``ckpt_ack`` as a commit that was turned into a rollback. The cores restart from the previous checkpoint.
- Treat ``ckpt_lost`` as loss of committed data, which no rollback repairs. The system restarts from reset, with ``rst_n`` and both ends of the memory link.

An operation takes as long as the accepted requests need to complete, which can include a line fill and a writeback at the memory's latency.

Scan test
---------

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, of about 1,500 flops each (an estimate from about 12,000 flops). Scan test runs with ``scan_mode`` = 1 throughout, ``scan_en`` = 1 to shift and 0 to capture, and ``clk`` at 25 MHz. In scan mode every clock gate is forced open, the ``cfg_clk`` flops take ``clk``, and the reset synchronizers are bypassed so that the tester drives the reset pins directly. The TAP and the first stage of each synchronizer are not on the chains.

In functional use the chip ties ``scan_mode`` and ``scan_en`` low.

Memory BIST
-----------

The BIST is reached through the TAP (IDCODE, BYPASS and MBIST instructions, given in the interface specification, section Test access and memory BIST). A run goes as follows:

1. Load the MBIST instruction and update the data register with bit 0 set.
2. The block closes its core ports and waits until every unit is idle. If any line is Dirty or Speculative, the start is refused and reported, and the ports reopen.
3. Otherwise the engine runs March C- over each bank's five macros in turn and then over the victim buffer. The core ports stay closed during the run.
4. Read the MBIST register until its done bit is set, and take the fail map from it or from the BIST_FAILS register.

After a run every line is Invalid. A run is therefore meant for start-up or for a system that has committed and written back its data. It takes about 21,000 ``clk`` cycles, about 0.17 ms at 125 MHz (an estimate from 10 operations a word over 4 x 512 + 64 words).

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - State
   * - GDS
     - the routed block with the SRAM layouts merged in
     - not yet built
   * - LEF
     - abstract with outline, pins, supply taps and obstructions
     - not yet built
   * - Liberty
     - timing model at the slow and fast corners
     - not yet built
   * - netlist
     - the final Verilog netlist, with the macros as instances
     - not yet built
   * - SPEF
     - parasitics extracted from the final layout
     - not yet built
   * - SDC
     - the block's constraints for the modes ``func``, ``shift`` and ``mbist``
     - not yet built

The Makefile does not build these views yet. The run records say how far the flow has gone.

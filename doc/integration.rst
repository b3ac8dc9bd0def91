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

``make handoff`` builds the views once the flow has reached its final layout, and checks them. ``make handoff-views`` writes them from the routed layout in the flow's results alone and never starts a flow stage. Each view is written again only when the content of its inputs changes. The views go to ``build/asyut_l2/VARIANT/handoff/``, and the router runs each step with four threads.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner or mode
     - Made by
   * - ``asyut_l2.gds``
     - the routed block with the SRAM layouts merged in
     - 
     - the flow's GDS, copied unchanged
   * - ``asyut_l2.lef``
     - the abstract: outline, signal pins with their antenna figures, the ten supply taps, and an obstruction over the whole block on each layer from Metal1 to TopMetal1
     - 
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``asyut_l2_slow_1p08V_125C.lib``, ``asyut_l2_typ_1p20V_25C.lib``, ``asyut_l2_fast_1p32V_m40C.lib``
     - an interface timing model of the block as the one cell ``asyut_l2``
     - slow, typical and fast, in mode ``func``
     - ``write_timing_model``, in one router session for each corner
   * - ``asyut_l2.v``
     - the final netlist for timing and simulation, with the macros as instances and without fill cells
     - 
     - ``write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2}``
   * - ``asyut_l2.pg.v``
     - the final netlist with ``VDD`` and ``VSS`` on every instance, fill cells included, for the chip's LVS
     - 
     - ``write_verilog -include_pwr_gnd``
   * - ``asyut_l2_slow_1p08V_125C.spef``, ``asyut_l2_typ_1p20V_25C.spef``, ``asyut_l2_fast_1p32V_m40C.spef``
     - parasitics of every routed net
     - slow, typical and fast
     - ``extract_parasitics -lef_res`` with the extraction rules scaled as sign-off scales them (capacitance times 1.12, 1.0 and 0.88), then ``write_spef``
   * - ``asyut_l2_func.sdc``, ``asyut_l2_shift.sdc``, ``asyut_l2_mbist.sdc``
     - the block's constraints of each mode in one file, with the port budgets' reference pins resolved
     - ``func``, ``shift`` and ``mbist``
     - ``read_sdc`` on the routed layout with the slow corner's parasitics and the clocks propagated, then ``write_sdc``

The abstract closes each layer that the block uses over the whole block, rather than growing the block's own shapes into obstructions. The block leaves TopMetal2 to the chip, so the chip may route over the block on TopMetal2 alone. The grown shapes would leave gaps between the block's wires on the lower layers, in which a chip wire could pass without the spacing to those wires being checked (about 16,000 obstruction rectangles on the same layout).

``make handoff-check`` fails unless every view exists and is not empty, the LEF macro's pins, each Liberty cell's pins and the netlist module's ports agree by name and direction, the supplied netlist has the LEF's supply pins besides, and each Liberty file names its own corner's voltage and temperature. ``make handoff-check-fault`` runs the check on a copy of the LEF without the pin ``jtag_tdo`` and passes only if the check names that pin.

What the chip needs to know
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views are interface models made by the router from the routed layout. They hold the setup and hold checks of the inputs, the clock-to-output arcs of the outputs, the pin loads and the limits, with extracted wires and propagated clocks. Paths inside the block are not in them and are covered by the block's own sign-off. The models are of mode ``func`` (``scan_mode`` = 0). Scan shift and BIST are timed at the chip with the netlist, the SPEF and the SDC of their mode.

Each model carries the block's clock tree. Every check and arc of a port counts from the block's clock pin, with the tree inside, and the clock ports have arcs of type ``min_clock_tree_path`` and ``max_clock_tree_path`` that give the insertion delay to the chip's tree builder. The models were written without the block's boundary drivers, so each arc starts at the pin with the slew that the chip gives it.

.. list-table:: Clock insertion delay and minimum period in the models, at zero input slew (run handoff-1)
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``cfg_clk`` (ns)
     - ``jtag_tck`` (ns)
     - ``clk`` minimum period (ns)
   * - slow
     - 1.348 to 2.411
     - 2.158 to 2.170
     - 0.419 to 0.456
     - 8.286
   * - typical
     - 0.851 to 1.565
     - 1.358 to 1.366
     - 0.263 to 0.286
     - 5.320
   * - fast
     - 0.569 to 1.091
     - 0.926 to 0.931
     - 0.177 to 0.198
     - 3.970

The models carry no on-chip-variation derate. Each arc is the block's timing without its 5% derates, and the chip applies its own derates to the block's arcs. With 5% applied, the two ports compared gave the block's own reading at the slow corner (run handoff-1): ``core_rsp_valid[0]`` rises 2.318 ns after ``clk`` at the earliest, 0.95 times the model's 2.440 ns, and ``core_req_ready[0]`` 3.570 ns at the latest, 1.05 times the model's 3.400 ns.

Each view rests on the SRAMs' Liberty of its own corner. The fast view takes the SRAMs' ``fast_1p32V_m55C`` view, at -55 C, since the kit has no SRAM view at -40 C, and names the cells' -40 C as its temperature.

The SDC views keep the ``sg13g2_buf_2`` drivers and 20 fF loads of the block's sign-off. Their port budgets are referred to the clock pin of one block register for each clock, the one nearest the mean arrival, so at the chip that pin takes the block instance's path. Read back on the same layout at the slow corner, each SDC view gave the same worst setup and hold slack and total negative slack as the constraints it was made from (run handoff-1).

``asyut_l2.v`` keeps the 35 antenna diodes, since the SPEF names their pins.

Results
~~~~~~~

Run handoff-1 built every view from the layout of run scanfix-1 (``make handoff-views handoff-check handoff-check-fault VARIANT=scanfix``). The whole run took 144 s, of which 30 s went to each corner's session, 7 to 8 s to each mode's, 4 s to the abstract and netlists and 2 s to the GDS. Both checks passed, and the fault case was caught.

.. list-table:: Views of run handoff-1
   :header-rows: 1

   * - View
     - Size (MB)
     - Contents
   * - GDS
     - 197.4
     - 
   * - LEF
     - 0.57
     - 3070.08 um by 1927.8 um, 1086 signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` on TopMetal1
   * - Liberty
     - 3.4 at each corner
     - 1086 pins
   * - netlist
     - 17.6
     - 129,496 instances
   * - netlist with supplies
     - 45.6
     - 540,375 instances, 410,879 of them fill cells
   * - SPEF
     - 271.8 (slow), 264.4 (typical), 253.5 (fast)
     - 130,984 nets
   * - SDC
     - 0.48 (``func``, ``mbist``), 0.51 (``shift``)
     - 

.. list-table:: Clock-to-output of ``core_rsp_valid[0]``, rising, at zero clock slew and each table's smallest load (run handoff-1)
   :header-rows: 1

   * - Corner
     - Load (fF)
     - Delay (ns)
   * - slow
     - 2.7
     - 2.440
   * - typical
     - 2.4
     - 1.508
   * - fast
     - 2.1
     - 0.995

The layout of scanfix-1 misses setup, so the slow model's minimum period of ``clk`` is 8.286 ns, above the 8 ns clock. Run handoff-2 built every view again with ``make handoff`` from the layout of route-6, the committed flow's, which meets timing. Its sessions read a worst setup slack of +0.127 ns at the slow corner (+1.836 ns typical, +2.541 ns fast) and a worst hold slack of +0.071 ns at the fast corner, both checks passed, and the fault case was caught. The tables above are those of handoff-1, and the sizes of handoff-2's views are within 3% of them.

These points are open or unchecked:

- Path exceptions with ``-through`` or ``-to`` are left out of the models, which may then be too tight. In this block those are the bounds and hold exceptions between ``jtag_tck`` and ``clk``.
- The check compares names and directions only. Pin positions and the LEF against the GDS are not compared, and the models' figures were compared with the block's own timing only for the two ports above.
- Whether the chip's grid lands vias on the TopMetal1 taps, which lie under the TopMetal1 obstruction, has not been tried.

Asyut-L2 integration notes
==========================

Asyut-L2 is the 32 KB shared L2 cache of the quad-core controller, delivered as one flat hard block, ``asyut_l2``, in IHP SG13G2 at 125 MHz. It holds 21 SRAM macros and 119,843 standard cells (15,660 flops and 39 antenna diodes among them) in the layout of run signoff-12, besides 436,235 fill cells (signoff-12's final DEF, which the hand-off netlists match: ``asyut_l2.v`` holds the same 119,843 cells beside the macros, and ``asyut_l2.pg.v`` adds the fill cells). The outline is fixed at 3070.08 um by 1927.8 um (5.92 mm2), with the core rows starting 10.08 um inside the west edge and 11.34 um above the south edge (signoff-12's DEF, unchanged from release-2's).

These notes give what the chip needs to place, feed, clock, reset and test the block. Ports, registers and the behaviour at the ports are specified in the interface specification, and the structure behind them in the plan. They describe the current block: release 1.2's RTL with three mends, laid out again in run signoff-12. The checkpoint controller holds an error on Speculative data until a rollback is applied (commit d69a12c). The BIST handshake is four-phase, and its ``clk`` side has no reset and keeps its state through ``rst_n`` (commit e6313fe). The scan bypass of every reset synchronizer is an ``sg13g2_mux2_2`` cell (commit 711e84e). The netlists and layouts of both configurations are therefore no longer release 1.2's. The layout reads copies of the kit's SRAM LEFs in which the pins whose gate area the kit gives on Metal3 alone (address and BIST address bits 2, 3 and 8 of the 512-word macros, bits 2 and 3 of the 64-word macro) have it on every layer, so that the router's antenna repair protects them as sign-off's antenna check counts them (commit 76b8512). The clock-tree stage balances ``cfg_clk`` against ``clk`` with delay cells and steps down to a shorter cell where a long one would take the ``cfg_clk`` registers more than 0.15 ns past the ``clk`` registers' mean, and its port-skew step moves registers only onto nets driven by clock buffers or inverters (commit 87d2a79).

Signoff-12 ran the project's own checks on each configuration (``make own-checks``: the routed checks, the equivalence check, the netlist simulations, the layout measurements and the hand-off views) and the sign-off command's whole run on each. Every figure below names the run that made it. Unless a table or sentence names another run, its figures are read from signoff-12's own outputs. A figure that signoff-12 did not measure again keeps the run that made it and names the layout it was measured on. The base's sign-off run passed (``SIGNOFF PASS``, 29 checks passed, among them ``lock``, which compared the locked limits), with a worst setup slack of +0.195 ns and a worst hold slack of +0.096 ns over every mode and corner. Its ``record`` check was not applicable, since the run wrote its figures to the run list instead of comparing them. Its release bars then passed on the same build (run release-bars-5, ``signoff run --release``, ``SIGNOFF PASS`` with 30 checks passed and the recorded figures compared), the main bench alone catching 26 of 30 and 16 of 20 mutants. The derivative's sign-off is given in its own section. The own checks passed in both configurations, except the base's ``power-loads``, which fails on its one-port target (see Static drop), and every fault case was caught. Among them, the count of flops behind clock gates passed on the base with 15,114 of 15,660 flops (96.5%, against at least 90%), and its fault case, with every gate of pipeline 0 bypassed, gave 73.7% and was caught.

Release 1.2 is commit 70c51d6, and its release run is release-3, which rebuilt the base of release 1.1 (run release-2) and the derivative byte for byte from a clean clone. The release's figures for both configurations are in its run record.

Placement and pins
------------------

The block is meant to sit with its west edge toward the cores and its east edge toward the memory controller. Every signal pin sits on the die edge, and the south edge has none. The table is read from signoff-12's final DEF, whose pin layers, shapes, spans and pitches are those of release-2's. Spans are pin centres, measured from the die's south-west corner.

.. list-table:: Signal pins by edge (signoff-12)
   :header-rows: 1

   * - Edge
     - Layer
     - Interface
     - Pins
     - Span (um)
     - Clock
   * - west
     - Metal3
     - core ports 0 to 3 from the north, each port's 107 request pins above its 67 response pins
     - 696
     - y = 33.18 to 1913.94
     - ``clk``
   * - west
     - Metal3
     - checkpoint handshake (``ckpt_*``), south of the core ports
     - 7
     - y = 13.86 to 30.24
     - ``clk``
   * - east
     - Metal3
     - AXI4 memory master (``m_axi_*``)
     - 250
     - y = 485.94 to 1441.86
     - ``clk``
   * - north
     - Metal2
     - AXI4-Lite control slave (``s_axil_*``)
     - 106
     - x = 1437.12 to 1601.28
     - ``cfg_clk``
   * - north
     - Metal2
     - ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, in that order from the west
     - 4
     - x = 1602.72 to 1607.52
     -
   * - north
     - Metal2
     - JTAG (``jtag_*``)
     - 5
     - x = 1608.96 to 1615.20
     - ``jtag_tck``
   * - north
     - Metal2
     - scan (``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``)
     - 18
     - x = 1617.12 to 1643.52
     - ``clk``

That is 1086 signal pins. Each is a 0.72 um by 0.2 um rectangle whose centre lies 0.36 um inside the die edge. The pin pitch is 2.52 um or 2.94 um on the west edge, 3.78 um or 4.2 um on the east edge and 1.44 um or 1.92 um on the north edge, so the chip's routes into the north pins must arrive on Metal2 at that pitch. Exact positions are in the hand-off LEF.

The core area is 5.810 mm2. Run signoff-12's ``layout-figures`` gave a starting utilization of 61.4% (1.526 mm2 of synthesized cells, 0.227 mm2 of growth to scan flops and 1.816 mm2 of macros, from signoff-12's own synthesis) and 64.5% after routing (1.933 mm2 of cells and 1.816 mm2 of macros, with the 1.532 mm2 of fill and decap cells left out).

Keep-outs
~~~~~~~~~

- The chip places nothing inside the outline and routes nothing over it on Metal1 to TopMetal1. The block's own routes and supply straps use all of these layers, and the abstract closes each of them over the whole block.
- TopMetal2 over the block belongs to the chip. The block has no TopMetal2 shape at all, fill included: signoff-12's ``tm2-spacing`` found no shape on any of the layer's four datatypes (134/0, 134/2, 134/4 and 134/22) in signoff-12's final GDS. The spacing and density of TopMetal2 over the block are therefore the chip's to check.
- TopVia2 may land only inside the ten supply taps. Anywhere else over the block, TopMetal1 carries the block's supply straps and signal routes.

Supply
------

The block has one supply, VDD, and one ground, VSS. The macros' array supply is tied to VDD inside the block. TopMetal1 straps 6 um wide run north to south over the whole height of the block at a 60 um pitch for each rail, 51 for each (VSS from x = 22.08 um, VDD from x = 52.08 um, signoff-12's DEF, as in release-2's), and each rail is fed through five taps on them, which are its supply pins. A tap is a 6 um by 6 um TopMetal1 square on a strap of its rail, and the VDD and VSS taps of one position sit on neighbouring straps, 30 um apart.

.. list-table:: Supply taps, centres in um from the die's south-west corner (signoff-12's DEF, as in release-2's)
   :header-rows: 1

   * - Position
     - VDD
     - VSS
   * - south-west quarter point
     - 772.08, 481.95
     - 742.08, 481.95
   * - south-east quarter point
     - 2332.08, 481.95
     - 2302.08, 481.95
   * - centre
     - 1552.08, 963.90
     - 1522.08, 963.90
   * - north-west quarter point
     - 772.08, 1445.85
     - 742.08, 1445.85
   * - north-east quarter point
     - 2332.08, 1445.85
     - 2302.08, 1445.85

The chip's TopMetal2 grid must land vias on all ten taps. A tap holds at most a 3 by 3 array of TopVia2 (0.9 um cuts at 1.06 um spacing, 0.5 um inside the tap and inside the chip's TopMetal2). Because the two taps of a position share their y coordinate, a TopMetal2 strap that runs east to west through one tap also passes over the other, so each tap needs its own north-to-south piece of TopMetal2 or a jog. Where the chip runs wide TopMetal2 lines side by side, it must keep the kit's rule TM2.bR: lines wider than 5 um that run parallel for more than 50 um must be at least 5 um apart. Two parallel straps centred on the two taps of one position may therefore be at most 25 um wide each. Narrower lines need only the ordinary 2 um TopMetal2 spacing. The rule's values are those of the kit's rule file, which ``tm2-spacing`` reads (TM2.bR: space 5 um for lines wider than 5 um over a parallel run beyond 50 um). That check passed on signoff-12's GDS with no wide part and no violation, since the block has no TopMetal2, and its fault case, two 6 um lines 4 um apart over 60 um, was caught at 4.000 um.

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2% of the supply at 1.25 times full-load power, on each rail, measured from the taps. We measured the block's share with OpenROAD's grid analysis, with the five taps of each rail as its only sources, at the typical corner (1.2 V, 25 C). The currents come from the standard-cell and macro power of the full-load bench run over its loaded window (3924 ns to 63196 ns), from the same activity and parasitics as the power measurement (``make ir-drop`` in run signoff-12, on signoff-12's final DEF, with the activity on all 428,778 instance pins). The grid is linear in its currents, so the drop at 1.25 times the load is the measured drop times 1.25.

.. list-table:: Static drop of the block from its taps (signoff-12, ``build/measure/ir/ir_drop.txt``)
   :header-rows: 1

   * - Rail
     - At full load (99.7 mW)
     - At 1.25 times full load
     - Share of the 2% used
     - Worst point
   * - VDD
     - 7.43 mV, 0.62%
     - 9.29 mV, 0.77%
     - 39%
     - VDD pin of a fill cell, on Metal1, at (18.0, 158.8) um
   * - VSS
     - 6.08 mV, 0.51%
     - 7.60 mV, 0.63%
     - 32%
     - VSS pin of a fill cell, on Metal1, at (47.0, 1281.4) um

Both worst points lie at the west edge of the core: the VDD point about 150 um above the core's south edge, about 820 um from the nearest VDD tap, and the VSS point about 1270 um above it, about 715 um from the nearest VSS tap. The 2% of 1.2 V is 24 mV on each rail, so at 1.25 times full load the block leaves 14.71 mV on VDD (1.23% of the supply) and 16.40 mV on VSS (1.37%) to the chip's grid, its TopVia2 and everything up to the pads, in this reading (but see the router's reading below, which the chip should budget with). The block draws about 83 mA at full load (99.653 mW in signoff-12's ``power-loads``, 68.837 mW of cells and 30.816 mW of macros) and 104 mA at 1.25 times, which is about 21 mA a tap if the taps share it evenly (the share of each tap was not measured). With the kit LEF's 2.2 ohm a TopVia2 cut, a 3 by 3 array is about 0.24 ohm, or about 5 mV at 21 mA. The chip must count this in its part of the budget.

Signoff-12's ``power-loads`` target ended in FAIL, on its own design target and not on a missing figure: the one-port load draws 53.3% of the full load's standard-cell power (36.675 mW of 68.837 mW), against a target under 40%. Its idle load draws 6.4% (4.429 mW), within its target under 15%. Its three bench runs, their windows and the timer's totals completed, and ``ir-drop`` took the full load's activity, parasitics and power from them (the solver's 99.7 mW agrees with the power report's 99.65 mW within the 1% that ``ir-drop`` checks). ``ir-drop`` itself passed, and so did its fault case.

Sign-off judges the block's drop at full-load power (at most 1.6% of the supply) with its own workload window and extraction, with the five TopMetal1 pin shapes of each rail as ideal supplies. In signoff-12's sign-off run of the base (check ``ir`` of ``build/signoff/asyut_l2/report.json``) it gave 7.29 mV (0.61%) on VDD and 5.95 mV (0.50%) on VSS at 98.8 mW (sign-off's power check: 69.5 mW of cells and 29.2 mW of macros). Its VDD worst point, on a cell at (11.0, 158.6) um, lies beside that of ``ir-drop``. Its VSS worst point, on a cell at (53.2, 434.9) um, also lies near the west edge of the core, but about 850 um south of that of ``ir-drop``. The figures of ``ir-drop`` at full load are 0.14 mV and 0.13 mV higher.

The flow's own final report solves the same grid in the router. In release 1.0 (run release-1) it printed 34.9 mV (2.91%) on VDD and 37.5 mV (3.13%) on VSS, but those figures were not the block's: the report took slow-corner powers under the timer's default activity (214 mW) and layer resistances fitted to signal wires. Given the kit's resistances and the full load's instance powers, the router's solver read 14.91 mV on VDD and 14.59 mV on VSS at full load on release-1's layout (run ir-report-1, given in its run record). Since release 1.1 the final report is given those inputs. On a new layout it leaves the drop out, and says why, because the instance powers come from a simulation of that layout's own netlist. In signoff-12 both layouts' final stages ran before the own checks had measured their netlists, so the final stage of each was run again after them (run ir-report-5), and its DEF, netlist and SPEF came out byte for byte the same. It read 13.8 mV (1.15%) on VDD and 11.6 mV (0.96%) on VSS at full load (99.65 mW), 17.3 mV (1.44%) and 14.5 mV (1.21%) at 1.25 times. On release-2's layout the router's solver read 13.4 mV (1.11%) on VDD and 11.2 mV (0.93%) on VSS at full load (97.77 mW), 16.8 mV (1.40%) and 14.0 mV (1.17%) at 1.25 times (run ir-report-2: the final stage run again on a build whose final DEF and netlist were byte for byte release-2's, with release-2's full-load instance powers; run record release-2, section Static drop). The block meets the 2% limit in every reading. The chip team should budget with the router's reading, which is the higher one. On signoff-12's layout it leaves 6.7 mV on VDD and 9.5 mV on VSS for the chip's grid, TopVia2 and pads (7.2 mV and 10.0 mV on release-2's), where ``ir-drop`` reads 9.29 mV on VDD and 7.60 mV on VSS at 1.25 times, against 9.31 mV and 7.48 mV on release-2's. The gap between the two solvers is only partly explained. On release-1's layout (run ir-report-1), OpenROAD's solver, which ``make ir-drop`` uses and whose reading sign-off's own came within 2% of, behaved as if the rail under each cell's supply pin were lossless, which lowered its reading by about 11%, and the rest of the 30% to 36% was not explained. On release-2's layout the router read 1.80 times ``ir-drop``'s full-load drop of that layout on VDD and 1.87 times on VSS, on signoff-12's 1.86 and 1.91 times, against 1.52 and 1.46 times on release-1's, and the gap was not taken apart again.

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

The insertion delay from each clock pin to the block's register clock pins is given below for the slow and fast corners, from signoff-12's ``layout-figures`` on signoff-12's final DEF. It is the tree's own delay, without the 5% derates and with nominal extraction, whereas sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the fast corner. The chip's tree builder should balance against the mean.

.. list-table:: Insertion delay to the register clock pins, minimum, mean and maximum, and skew in ns (signoff-12, ``build/measure/layout/layout_figures.txt``)
   :header-rows: 1

   * - Clock
     - Register pins
     - Slow (1.08 V, 125 C)
     - Slow skew
     - Fast (1.32 V, -40 C)
     - Fast skew
   * - ``clk``
     - 15,484
     - 1.901, 2.033, 2.189
     - 0.288
     - 0.855, 0.952, 1.076
     - 0.221
   * - ``cfg_clk``
     - 98
     - 1.996, 2.002, 2.007
     - 0.012
     - 0.869, 0.872, 0.876
     - 0.007
   * - ``jtag_tck``
     - 78
     - 0.451, 0.461, 0.463
     - 0.012
     - 0.204, 0.210, 0.212
     - 0.009

The largest spread behind any one gate or mux is 0.220 ns at the slow corner and 0.122 ns at the fast corner, both among the 218 flops clocked directly by pipeline 1's root gate. Inside the block the mean ``cfg_clk`` register is 0.031 ns earlier than the mean ``clk`` register at the slow corner and 0.080 ns earlier at the fast corner. Sign-off times these paths with the clocks aligned at the pins.

The 21 macros are clocked ahead of their flops on purpose. Against the mean of the flops behind the same gate, their clock pins are 0.227 to 0.530 ns earlier at the slow corner (0.400 ns on average), in signoff-12's ``layout-figures``, and 0.082 to 0.224 ns earlier at the fast corner (0.168 ns on average). Signoff-12's sign-off run, which times every macro path with its derates and scaled extraction, passed on the base. The earliest macro clock pin, that of the code macro of way 0 in pipeline 1's bank 1, arrives 1.542 ns after ``clk`` at the slow corner.

``layout-figures`` does not measure the typical corner, so these notes give no mean over the register pins there. The typical figures are those of signoff-12's hand-off models, whose clock tree path arcs give a minimum and a maximum at zero input slew, not a mean: ``clk`` 0.949 to 1.392 ns, ``cfg_clk`` 1.248 to 1.257 ns and ``jtag_tck`` 0.231 to 0.239 ns (see the table under Hand-off views, with the slow and fast models for comparison).

Port budgets
------------

Each interface has a share of the period outside the block, counted from the mean clock arrival at the block's registers. It applies to inputs and outputs alike, with a minimum delay of 0 ns. The chip's side of each path (launch and route for an input, route and capture for an output) must fit its budget. Modes ``func`` and ``mbist`` run ``clk`` at 8 ns and ``cfg_clk`` at 16 ns. Mode ``shift`` runs ``clk`` at 40 ns, and the control slave is timed on ``clk`` there because the control registers take ``clk`` in scan mode.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block, ``func`` and ``mbist``
     - Outside the block, ``shift``
   * - ``core_*``
     - ``clk``
     - 3.2 ns
     - 3.2 ns
   * - ``ckpt_*``
     - ``clk``
     - 3.6 ns
     - 3.6 ns
   * - ``m_axi_*``
     - ``clk``
     - 4.0 ns
     - 4.0 ns
   * - ``s_axil_*``
     - ``cfg_clk`` (``clk`` in ``shift``)
     - 8.0 ns
     - 8.0 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 20 ns
     - 20 ns
   * - ``scan_*``
     - ``clk``
     - 3.2 ns (40% of the period)
     - 16 ns (40% of the period)
   * - ``rst_n``, ``cfg_rst_n``, ``jtag_trst_n``
     - none
     - no budget, the pins are asynchronous
     - the same

Every input was timed as driven by a ``sg13g2_buf_2`` and every output as loaded with 20 fF. Core responses have no ready signal. The L1 side must accept a response in any cycle.

These budgets are not a run figure. They are the input and output delays of ``constraints/interfaces.sdc``, with the clocks of ``func.sdc``, ``mbist.sdc`` and ``shift.sdc``, and were checked against those files at commit 3ac3db0, the commit of release-2. Since then the files under ``constraints/`` have changed only in the reset section of ``interfaces.sdc``, in its comments and the name of a Tcl variable (commits d69a12c, 06c97a3 and e6313fe), so every budget and bound given here is unchanged in signoff-12. ``jtag_tck`` has a 50 ns period in every mode. Inside the block, the path from each reset pin is bounded to 8 ns without a hold check, and the BIST start and status crossings between ``jtag_tck`` and ``clk`` to 8 ns, with no hold check between the two clocks.

Resets
------

Each of the three resets passes through a synchronizer in its own domain. ``rst_n`` and ``cfg_rst_n`` are asserted and released on a clock edge, and ``jtag_trst_n`` asserts at once at the TAP and is released on a clock edge. What each reset clears is given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - At 125 MHz, 62.5 MHz and 20 MHz
   * - ``rst_n``
     - 4 ``clk`` cycles
     - 32 ns
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - 64 ns
   * - ``jtag_trst_n``
     - 3 ``jtag_tck`` cycles
     - 150 ns

The chip must keep to these rules:

- At power-up all three resets must be held low together with their clocks running.
- ``clk`` and ``cfg_clk`` must run while ``rst_n`` and ``cfg_rst_n`` are low, for at least the minimum length, because these two resets are sampled on their clocks. With the clock stopped, the reset is not applied.
- The block needs no order of release. The domains are independent, and a reset of one domain alone leaves the others working. Signoff-12's netlist reset check (``reset-xcheck``, on signoff-12's final netlist, ``build/netsim/reset-xcheck/sim.log``) started all three resets low at time 0 from an unknown state, and released each after its minimum number of rising clock edges, in the middle of the clock's low phase: ``rst_n`` at 34.0 ns, ``cfg_rst_n`` at 64.0 ns and ``jtag_trst_n`` last, at 165.8 ns. All 18 control outputs were known from the release of their own domain's reset through the 600 ``clk`` cycles that followed, and the TAP read IDCODE 1a572001, so the check passed. Data outputs are not judged by the check. Of them, only the 32 bits of ``s_axil_rdata`` were still unknown at its end, so the chip must take ``s_axil_rdata`` only with ``s_axil_rvalid``. The check's fault case, a netlist in which ``ckpt_lost`` is not reset, was caught.
- ``rst_n`` must also reset the memory controller's end of the AXI4 link and the L1 side of the four core ports. ``cfg_rst_n`` must also reset the master of the control link. AXI resets both ends of a link together, and a reset of one end in mid-burst leaves the other end waiting for beats that never come.
- Requests outstanding when ``rst_n`` falls get no response. The L1s drop them with their reset.
- ``jtag_trst_n`` resets the TAP at once, and its release reaches the TAP after two ``jtag_tck`` rising edges, so ``jtag_tck`` must run for the TAP to leave reset. Five ``jtag_tck`` cycles with ``jtag_tms`` high reset the TAP as usual, but only ``jtag_trst_n`` drops a pending BIST request. The ``clk`` side of the BIST handshake (the request synchronizer and the acknowledge) has no reset and ``rst_n`` leaves it as it is. It takes its value from the TAP's request within three ``clk`` edges, so ``clk`` must run for three edges while ``jtag_trst_n`` is low at power-up.

A control reset alone leaves the cache serving traffic, and a TAP reset alone leaves a BIST run going.

Checkpoint controller
---------------------

The chip's checkpoint controller drives ``ckpt_req`` and ``ckpt_rollback`` and follows the four-phase handshake given in the interface specification, section Checkpoint handshake. It has these duties:

- Hold ``ckpt_rollback`` stable while ``ckpt_req`` is high, keep ``ckpt_req`` high until ``ckpt_ack`` rises, and start a new operation only after ``ckpt_ack`` has fallen.
- Answer ``ckpt_vb_full`` with a commit or a rollback without waiting on the cores' L2 traffic. A parked miss keeps its port closed until an operation frees space in the victim buffer, so the core behind that port can't reach a checkpoint boundary by itself.
- Answer ``ckpt_error`` with a rollback, again without waiting on the cores' L2 traffic. The ports close at the first edge that samples ``ckpt_req``, and the cache completes the accepted requests itself.
- Treat ``ckpt_failed`` with ``ckpt_ack`` as a commit that was turned into a rollback. The cores restart from the previous checkpoint.
- Treat ``ckpt_lost`` as loss of committed data, which no rollback repairs. The system restarts from reset, with ``rst_n`` and both ends of the memory link, and reloads memory, since a Dirty word with a double error is written to memory as read and AXI carries no poison, so a later read of it would be answered OK.

An operation takes as long as the accepted requests need to complete, which can include a line fill and a writeback at the memory's latency.

Scan test
---------

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, of 1947 or 1948 flops each (chains 1, 3 and 6 have 1948), 15,579 scan flops in all, none of them inverting. Run signoff-12 traced the chains in its final netlist, found every scan flop on a chain, and shifted a marker through each, which came out after exactly its traced length (``make scan-flush``, ``build/netsim/scan-flush/chains.txt`` and ``sim.log``: 8 chains passed in 2044 shift cycles). Its fault case, a tied scan input that breaks chain 4 after 1,754 flops, was caught. Scan test runs with ``scan_mode`` = 1 throughout, ``scan_en`` = 1 to shift and 0 to capture, and ``clk`` at 25 MHz, so one load takes 1948 cycles, about 78 us. In scan mode every clock gate is forced open, the ``cfg_clk`` flops take ``clk``, and each reset synchronizer is bypassed by its ``sg13g2_mux2_2`` cell, so that the tester drives the reset pins directly. The TAP and the first stage of each synchronizer are not on the chains.

In functional use the chip ties ``scan_mode`` and ``scan_en`` low.

Memory BIST
-----------

The BIST is reached through the TAP (IDCODE, BYPASS and MBIST instructions, given in the interface specification, section Test access and memory BIST). A run goes as follows:

1. Load the MBIST instruction and update the data register with bit 0 set.
2. The block closes its core ports and waits until every unit is idle. If any line is Dirty or Speculative, the start is refused and reported, and the ports reopen.
3. Otherwise the engine runs March C- over each bank's five macros in turn and then over the victim buffer. The core ports stay closed during the run.
4. Read the MBIST register until its done bit is set, and take the fail map from it or from the BIST_FAILS register.

After a run every line is Invalid. A run is therefore meant for start-up or for a system that has committed and written back its data. In signoff-12's netlist simulation through the TAP (``make bist-netlist`` on signoff-12's final netlist, ``build/netsim/bist-netlist/sim.log``), a run took 21,438 ``clk`` cycles from the request to the read of the result (110 polls), about 0.17 ms at 125 MHz, with the core ports closed for 21,170 of them. It ended with the MBIST register at 000000c: done, passed, not refused, and an empty fail map. Each of the 21 macros saw every word written and read by the March (2560 writes and 2560 reads on the 512-word macros, 320 of each on the 64-word ones). The fault case, the eight code macros with a stuck bit, failed as expected.

Timing assumptions
------------------

The block was closed and signed off under these assumptions, which the chip's timing of the block must share:

- Every path carries a 5% on-chip-variation derate (0.95 early and 1.05 late on cell and net delays), a setup uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns.
- The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The SRAMs are timed with the kit's SRAM Liberty of the same corner, except at the fast corner, where the kit has no SRAM view at -40 C and the ``fast_1p32V_m55C`` view is used. Signoff-12's corner sessions read exactly these files (``sg13g2_stdcell_fast_1p32V_m40C.lib`` with the three ``RM_IHPSG13_1P_*_bm_bist_fast_1p32V_m55C.lib``, and the same-corner files at slow and typical), as their logs show.
- Extracted capacitance is scaled by 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast corner, as sign-off scales it. The hand-off sessions extract with copies of the kit's rules scaled so (``build/asyut_l2/base/rules/``).
- The hand-off models and their sessions' slacks leave out the inputs' ``sg13g2_buf_2`` drivers (see below). The SDC views keep them.
- Inputs are driven by a ``sg13g2_buf_2`` and outputs loaded with 20 fF.

Hand-off views
--------------

Run signoff-12 built every view from its final layout and checked them, in its own checks (``make handoff-views handoff-check``). The views are in ``build/asyut_l2/base/handoff/`` of that build, and every figure in this section is read from them and from the logs under ``handoff/work/``.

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

The abstract closes each layer that the block uses over the whole block, rather than growing the block's own shapes into obstructions. In signoff-12's LEF each of Metal1 to Metal5 and TopMetal1 has one obstruction rectangle from (0, 0) to (3070.08, 1927.8) um. The block leaves TopMetal2 to the chip, so the chip may route over the block on TopMetal2 alone. The grown shapes would leave gaps between the block's wires on the lower layers, in which a chip wire could pass without the spacing to those wires being checked (about 16,000 obstruction rectangles on the layout of scanfix-1, run handoff-1, not counted again on a later layout).

``make handoff-check`` fails unless every view exists and is not empty, the LEF macro's pins, each Liberty cell's pins and the netlist module's ports agree by name and direction, the supplied netlist has the LEF's supply pins besides, and each Liberty file names its own corner's voltage and temperature. ``make handoff-check-fault`` runs the check on a copy of the LEF without the pin ``jtag_tdo`` and passes only if the check names that pin.

What the chip needs to know
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views are interface models made by the router from the routed layout. They hold the setup and hold checks of the inputs, the clock-to-output arcs of the outputs, the pin loads and the limits, with extracted wires and propagated clocks. Paths inside the block are not in them and are covered by the block's own sign-off. The models are of mode ``func`` (``scan_mode`` = 0). Scan shift and BIST are timed at the chip with the netlist, the SPEF and the SDC of their mode.

Each model carries the block's clock tree. Every check and arc of a port counts from the block's clock pin, with the tree inside, and the clock ports have arcs of type ``min_clock_tree_path`` and ``max_clock_tree_path`` that give the insertion delay to the chip's tree builder. The models were written without the block's boundary drivers, so each arc starts at the pin with the slew that the chip gives it.

.. list-table:: Clock insertion delay and minimum period in the models of signoff-12, rising clock pin, positive-unate arcs at zero input slew
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``cfg_clk`` (ns)
     - ``jtag_tck`` (ns)
     - ``clk`` minimum period (ns)
   * - slow
     - 1.507 to 2.193
     - 1.975 to 1.988
     - 0.363 to 0.374
     - 7.807
   * - typical
     - 0.949 to 1.392
     - 1.248 to 1.257
     - 0.231 to 0.239
     - 4.894
   * - fast
     - 0.621 to 0.939
     - 0.850 to 0.857
     - 0.157 to 0.163
     - 3.295

Each range runs from the ``min_clock_tree_path`` to the ``max_clock_tree_path`` arc, and it spans the macros' clock pins as well as the registers'. For ``clk`` at the slow corner signoff-12's models give 1.507 ns to 2.193 ns, against 1.901 ns to 2.189 ns over the register pins under Clocks. The ends of the arc were traced on release-1 only. There the slow model gave 1.413 ns to 2.298 ns, and a timing session on release-1's layout with the slow hand-off SPEF and the models' constraints (an ad-hoc reading, not one of the project's checks) found the earliest ``clk`` pin to be the clock pin of the tag macro of pipeline 1's bank 0, at 1.343 ns with the 0.95 early derate, which is 1.413 ns without it (release-1's ``layout-figures`` put the same pin at 1.486 ns, as a late arrival on nominal extraction), and the latest to be a register at 2.413 ns with the 1.05 late derate, 2.298 ns without it. The lower end of release-1's arc was therefore a macro, which the block clocks early on purpose (see Clocks), and not a register. Signoff-12's lower end, 1.507 ns, lies 0.394 ns before the earliest register pin of signoff-12's ``layout-figures`` (1.901 ns) and 0.035 ns before its earliest macro clock pin (1.542 ns), which suggests a macro again, but its end point was not traced. The fast corner's arcs (0.621 ns to 0.939 ns in signoff-12, against 0.855 ns to 1.076 ns over the registers) were not traced on any layout. The chip's timer sees the models' arcs. The means under Clocks remain the figure to balance against. ``jtag_tck`` has negative-unate clock tree path arcs besides, for end points reached through an inversion: 0.386 ns (slow), 0.246 ns (typical) and 0.167 ns (fast) from a falling pin. The models' minimum periods of ``cfg_clk`` are 3.639, 2.341 and 1.584 ns, and of ``jtag_tck`` 3.579, 2.267 and 1.499 ns, at the slow, typical and fast corners.

The models carry no on-chip-variation derate. Each arc is the block's timing without its 5% derates, and the chip applies its own derates to the block's arcs. With 5% applied, the two ports compared gave the block's own reading at the slow corner in run handoff-1, on the older layout of scanfix-1: ``core_rsp_valid[0]`` rose 2.318 ns after ``clk`` at the earliest, 0.95 times that model's 2.440 ns, and ``core_req_ready[0]`` 3.570 ns at the latest, 1.05 times that model's 3.400 ns. This comparison was not made again on a later layout. Signoff-12's slow model gives 2.663 ns and 4.239 ns for the same two arcs at zero clock slew and the smallest load.

Each view rests on the SRAM Liberty given under Timing assumptions. The fast view names the cells' -40 C as its temperature.

The SDC views keep the ``sg13g2_buf_2`` drivers and 20 fF loads of the block's sign-off. Their port budgets are referred to the clock pin of one block register for each clock, the one nearest the mean arrival, so at the chip that pin takes the block instance's path. In run handoff-1, on scanfix-1's layout, each SDC view read back at the slow corner gave the same worst setup and hold slack and total negative slack as the constraints it was made from. Signoff-12's mode sessions do not report slack, so this was not repeated.

``asyut_l2.v`` keeps the 39 antenna diodes of signoff-12's layout, since the SPEF names their pins.

Results
~~~~~~~

In run signoff-12 the GDS took 1 s, the abstract and netlists 3 s, the corner sessions 48 s (slow), 35 s (typical) and 28 s (fast), and the modes 2 s to 4 s each. The check passed (``handoff check: PASS, 1086 ports agree in the netlist, the LEF and 3 Liberty views``, with the supplied netlist's 1088 pins and each Liberty's corner), and the fault case was caught (``FAIL pin jtag_tdo is in the netlist but not in the LEF``).

The corner sessions read these worst slacks in mode ``func`` (``handoff/work/CORNER/corner.log``):

.. list-table:: Worst slack of the corner sessions, ns (signoff-12)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +0.193
     - +0.181
   * - typical
     - +2.080
     - +0.107
   * - fast
     - +2.719
     - +0.047

These sessions time the block as its models are made, without the inputs' ``sg13g2_buf_2`` drivers, so their hold slacks are smaller than those of signoff-12's routed checks with the drivers (mode ``func``: setup +0.193 ns slow and +2.719 ns fast, hold +0.264 ns slow and +0.098 ns fast, ``build/asyut_l2/base/reports/routed_func_CORNER.log``). The setup slacks are the same at both corners.

.. list-table:: Views of run signoff-12 (sizes in MB of 10^6 bytes)
   :header-rows: 1

   * - View
     - Size (MB)
     - Contents
   * - GDS
     - 189.9
     - 
   * - LEF
     - 0.58
     - 3070.08 um by 1927.8 um, 1086 signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` with five TopMetal1 taps each
   * - Liberty
     - 3.38 (slow), 3.40 (typical), 3.40 (fast)
     - 1086 pins, 587 inputs and 499 outputs
   * - netlist
     - 16.8
     - 119,864 instances: 21 macros and 119,843 standard cells, 39 of them antenna diodes
   * - netlist with supplies
     - 45.9
     - 556,099 instances, 436,235 of them fill cells
   * - SPEF
     - 256.0 (slow), 249.4 (typical), 239.3 (fast)
     - 121,351 nets
   * - SDC
     - 0.47 (``func``, ``mbist``), 0.51 (``shift``)
     - 

.. list-table:: Clock-to-output of ``core_rsp_valid[0]``, rising, at zero clock slew and each table's smallest load, early and late arcs (signoff-12)
   :header-rows: 1

   * - Corner
     - Load (fF)
     - Delay (ns)
   * - slow
     - 4.6
     - 2.663, 2.664
   * - typical
     - 4.1
     - 1.644, 1.644
   * - fast
     - 3.6
     - 1.071, 1.072

The slow model's minimum period of ``clk``, 7.807 ns, is within the 8 ns clock.

Derivative with four pipelines
------------------------------

The derivative is the same block built with four bank pipelines (``make VARIANT=quad``), a product configuration that the chip may take in place of the base. Its ports, registers, behaviour at the ports, clocks, modes, port budgets, resets and test access are those of the base, and everything above holds for it except the figures in this section. Its peak is one hit per bank per cycle (4000 per 1000 cycles in its full-load bench run, run bench-quad-1) against two a cycle for the base. Only one of the two can sit in a chip, since both are the cell ``asyut_l2``. The figures below come from the derivative's layout of run signoff-12, built from the same RTL and flow as the base's, and from signoff-12's own checks on it, except where a sentence or row names another run. The derivative's first layout, which release 1.2 delivered, and its figures are in the run record of release-3.

The derivative is signed off on signoff-12's layout. Its sign-off run (``signoff run signoff/asyut_l2_quad.toml -j 4 --record``, 77 minutes) ended ``SIGNOFF PASS`` with 29 checks passed, among them ``lock``, which compared the locked limits. Every mode closes at both corners (setup +0.210 ns, hold +0.090 ns, worst of all), the clock slew at every register pin is at most 63 ps at the typical corner, against 150 ps, and its antenna, DRC, LVS and routing checks found nothing. Its ``ir`` and power checks gave a drop of 9.76 mV (0.81%) at 133.0 mW (42.8 mW of macros). Its mutant check caught 26 of 30 (86.7%) and 17 of 20 (85%) with the clock-gating and engine testbenches. By the main bench alone, which the release bars judge, it catches 22 of 30 and 13 of 20 (73.3% and 65%, against bars of 26 and 14), as in the derivative's ``--release`` run on signoff-10's build (release-bars-quad-1), which failed on that check alone (listed in signoff/pending).

.. list-table:: Derivative against the base (signoff-12 unless a row names another run)
   :header-rows: 1

   * - Item
     - Base
     - Derivative
   * - outline
     - 3070.08 um by 1927.8 um (5.92 mm2)
     - 3357.6 um by 2109.24 um (7.08 mm2)
   * - standard cells
     - 119,843, 15,660 flops
     - 176,978 (22 antenna diodes among them), 21,909 flops, and 520,587 fill cells
   * - west pins (core ports, then ``ckpt_*``)
     - y = 33.18 to 1913.94, then 13.86 to 30.24
     - y = 34.86 to 2094.96, then 14.28 to 31.92
   * - east pins (``m_axi_*``)
     - y = 485.94 to 1441.86
     - y = 531.72 to 1577.52
   * - north pins (``s_axil_*``, clocks and resets, JTAG, scan)
     - x = 1437.12 to 1643.52
     - x = 1547.52 to 1825.44
   * - VDD taps, centres in um
     - 772.08 and 2332.08 at y = 481.95 and 1445.85, and 1552.08, 963.90
     - 832.08 and 2512.08 at y = 527.31 and 1581.93, and 1672.08, 1054.62
   * - VSS taps
     - 30 um west of each VDD tap
     - 30 um east of each VDD tap
   * - full-load power at the typical corner
     - 68.84 mW of cells, 30.82 mW of macros
     - 89.22 mW of cells, 45.78 mW of macros
   * - static drop at 1.25 times full load, project's solver
     - 0.77% VDD, 0.63% VSS
     - 1.04% VDD, 0.98% VSS
   * - the same by the router's solver
     - 1.44% VDD, 1.21% VSS (run ir-report-5; 1.40% and 1.17% on release-2's layout, run ir-report-2)
     - 1.69% VDD, 1.67% VSS (run ir-report-5; 1.63% and 1.60% on signoff-11's layout, run ir-report-4)
   * - ``clk`` insertion delay, mean and skew
     - 2.033 ns and 0.288 ns slow, 0.952 ns and 0.221 ns fast
     - 2.307 ns and 0.345 ns slow, 1.079 ns and 0.188 ns fast
   * - ``cfg_clk`` insertion delay, mean
     - 2.002 ns slow, 0.872 ns fast
     - 2.292 ns slow, 0.997 ns fast
   * - ``jtag_tck`` insertion delay, mean
     - 0.461 ns slow, 0.210 ns fast
     - 0.527 ns slow, 0.236 ns fast
   * - macros ahead of their flops, slow
     - 0.227 to 0.530 ns
     - 0.232 to 0.509 ns

The pins keep the base's order and layers, and signoff-12's DEF has release-3's outline, pin spans and pitches and taps, as given here. They spread over the longer edges, so the pitch is 2.94 um or 3.36 um on the west edge, 4.2 um on the east edge and 1.92 um or 2.4 um on the north edge. The taps sit at the quarter points and the centre of the new outline, on TopMetal1 straps of the same width and pitch. The chip budgets the drop with the router's reading, the higher one. The router's reading of signoff-12's layout (run ir-report-5) is 16.2 mV (1.35%) on VDD and 16.0 mV (1.34%) on VSS at full load (135.0 mW), 20.25 mV and 20.0 mV at 1.25 times, which leaves 3.75 mV and 4.0 mV of the 24 mV that 2% of 1.2 V allows, against 4.5 mV and 4.7 mV on signoff-11's layout (run ir-report-4) and 9.4 mV and 9.5 mV on signoff-10's (run ir-report-3). The project's solver reads 12.49 mV on VDD and 11.77 mV on VSS at 1.25 times on signoff-12's layout (135.0 mW at full load), against 11.91 mV and 11.05 mV on signoff-11's layout, 9.18 mV and 8.63 mV on signoff-10's and 11.43 mV and 10.68 mV on release-3's. On signoff-12's layout that solver's worst points lie at the west edge of the core, about 110 um above the die's south edge.

The derivative's ``cfg_clk`` registers sit 0.015 ns before its ``clk`` registers on average at the slow corner (2.292 ns against 2.307 ns), with a skew of 0.010 ns among them, all behind the ``cfg_clk`` mux. The chip brings the two clocks to the block's pins aligned, as under Clocks. Timing between the two clocks passes in every mode of the routed checks with the clocks so aligned.

Signoff-12's routed checks of the derivative close every mode at both corners, with a worst setup slack of +0.196 ns (slow) and a worst hold slack of +0.053 ns (fast, mode ``shift``; +0.092 ns in ``func``). In signoff-12's netlist checks the derivative's eight chains of 2728 or 2729 flops (21,828 scan flops) passed in 2825 shift cycles, so one load takes about 109 us at 25 MHz, and its reset check and BIST run through the TAP passed with the base's figures.

The derivative's hand-off views are the base's thirteen, in ``build/asyut_l2/quad/handoff/``, made and checked by the same targets with ``VARIANT=quad`` (``make handoff`` writes both configurations'). In signoff-12 the check passed with 1086 ports agreeing in the netlist, the LEF and the three Liberty files, and its fault case was caught. The corner sessions read setup +0.196 ns and hold +0.161 ns at the slow corner, +1.977 ns and +0.107 ns at the typical corner, and +2.671 ns and +0.059 ns at the fast corner, in mode ``func`` without the inputs' drivers. The GDS is 256.3 MB, the SPEF 324 to 347 MB.

Open points
-----------

These points are open or unchecked:

- A BIST run left going by a TAP reset that ends within about three ``jtag_tck`` cycles after ``jtag_trst_n`` rises shows no result at the TAP, while STATUS and BIST_FAILS still report it. A ``rst_n`` at the edge where the TAP copies a result can tear the copy, and a run whose running level reaches the TAP a ``clk`` period after its acknowledge can be copied twice (design review, section Sixth review, findings H1 to H3). Software should therefore read the result of a run that a TAP reset cut off through the control registers, and avoid ``rst_n`` while it waits for a BIST result.
- Path exceptions with ``-through`` or ``-to`` are left out of the models, which may then be too tight. In this block those are the bounds and hold exceptions between ``jtag_tck`` and ``clk``. Each of signoff-12's corner sessions warns of it.
- The hand-off check compares names and directions only. Pin positions and the LEF against the GDS are not compared. The models' figures were compared with the block's own timing only for the two ports above, and only in run handoff-1, not on a later layout.
- The models' clock tree path arcs span the macros and the registers, so they differ from the register insertion delay under Clocks (see Hand-off views). Their end points were traced at the slow corner of release-1 only, not on a later layout. At the typical corner there is no register-pin mean, only the models' range.
- Whether the chip's grid lands vias on the TopMetal1 taps, which lie under the TopMetal1 obstruction, has not been tried.
- The static drop of ``ir-drop`` uses the via resistances of the kit's technology LEF (20 ohm a cut from Via1 to Via4, 4 ohm for TopVia1), which are ten times those in the platform's RC settings. The figure is therefore on the pessimistic side if the LEF's are high. The current of each tap and the drop at the slow corner were not measured.
- The chip's budget rests on the router's reading of run ir-report-5 (6.7 mV left on VDD, 9.5 mV on VSS at 1.25 times full load on the base's signoff-12 layout), the higher of the two solvers. Why the router read 1.86 to 1.91 times OpenROAD's drop on that layout (1.80 to 1.87 times on release-2's) is not known.
- The derivative's drop rose by about 30% from signoff-10's layout to signoff-11's in both solvers, and again by about 4% in the router's solver and 5% in the project's on signoff-12's layout. The router's reading of signoff-12's layout, 16.2 mV on VDD and 16.0 mV on VSS at full load (135.0 mW, run ir-report-5), leaves 3.75 mV on VDD and 4.0 mV on VSS at 1.25 times full load. The cause of the rise was not traced.
- The TopVia2 resistance at the taps, about 5 mV at 1.25 times full load with an even share, rests on the LEF's 2.2 ohm a cut and on that even share.
- Only one order of reset release was simulated (``rst_n``, ``cfg_rst_n``, ``jtag_trst_n``, in signoff-12's ``reset-xcheck`` as in release-2's).
- Signoff-12's ``power-loads`` target fails on its one-port target (53.3% of the full load's standard-cell power, target under 40%). The figures that these notes take from it, the full-load power and activity behind the static drop, are complete.
- The kit's extra DRC rules ran on release-2's GDS (run drc-extra-4, no marker) and not on either configuration's GDS of signoff-12. They have never run on the derivative's GDS.
- The router's solver read 1.62 and 1.70 times the project's drop on the derivative's signoff-12 layout (run ir-report-5), 1.64 and 1.74 times on its signoff-11 layout (run ir-report-4) and about the same on its release-3 layout (run quad-route-2), and 1.86 and 1.91 times on the base's signoff-12 layout (run ir-report-5), and the gap is not explained for either configuration.

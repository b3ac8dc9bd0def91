Asyut-L2 integration notes
==========================

Asyut-L2 is the 32 KB shared L2 cache of the quad-core controller, delivered as one flat hard block, ``asyut_l2``, in IHP SG13G2 at 125 MHz. It holds 21 SRAM macros and 120,882 standard cells (15,658 flops and 57 antenna diodes among them) in the layout of run release-2, besides 432,504 fill cells (release-2's final DEF, which the hand-off netlists match: ``asyut_l2.v`` holds the same 120,882 cells beside the macros, and ``asyut_l2.pg.v`` adds the fill cells). The outline is fixed at 3070.08 um by 1927.8 um (5.92 mm2), with the core rows starting 10.08 um inside the west edge and 11.34 um above the south edge (release-2's DEF).

These notes give what the chip needs to place, feed, clock, reset and test the block. Ports, registers and the behaviour at the ports are specified in the interface specification, and the structure behind them in the plan. Every figure below names the run that made it. Run release-2 is the release run of release 1.1: ``make signoff`` started from a clean clone of commit 3ac3db0, the flow to the final layout, then the routed checks, the equivalence check, the netlist simulations, the layout measurements, the hand-off views and the sign-off command's whole run. It rebuilt the layout of route-17: its final DEF and netlist are byte for byte those of route-17. Release 1.1 changed only clock enables against release 1.0 (run release-1, commit 6fe3b3d, the layout of route-14): leaf clock gates on the miss engines, the capture flops and the line-state groups, and narrower root gates for the victim buffer and the memory interface. Its pins, supply taps, straps, outline and rows are those of release-1, as release-2's DEF shows. Unless a table or sentence names another run, its figures are read from release-2's own outputs. A figure that release-2 did not measure again keeps the run that made it and says so. The sign-off command's run passed (``SIGNOFF PASS``, 30 checks passed, among them ``lock``, which compared the locked limits). ``make signoff`` itself ended with exit status 2, for two targets. One of the project's own measurements, ``power-loads``, failed on its one-port target (see Static drop). The other is ``gated-share-fault``, the fault case of the check that counts the flops behind clock gates: written for release 1.0, it bypasses only pipeline 0's root gate, and with release 1.1's leaf gates that still leaves 95.1% of the flops gated, so the check passed on it and the fault case failed. The check itself passed (15,114 of 15,658 flops, 96.5%, against at least 90%). Commit 46b0b29, made after the release, bypasses every gate of pipeline 0 and gives 73.7% (11,535 of 15,658 flops) on release-2's final netlist, run in the project's build, whose final netlist is byte for byte release-2's; the block does not change with it. Every other target of release-2 passed.

Release 1.2 (commit 70c51d6, run release-3) adds the derivative with four pipelines, described in its own section below, and leaves the base as it was: release-3 rebuilt the base's synthesized netlist, final DEF and final netlist byte for byte from a clean clone, its own checks and sign-off run gave release-2's figures again, and the figures of the base in these notes stand (runs/release-3.rst).

Placement and pins
------------------

The block is meant to sit with its west edge toward the cores and its east edge toward the memory controller. Every signal pin sits on the die edge, and the south edge has none. The table is read from release-2's final DEF, whose pins are those of release-1's, byte for byte. Spans are pin centres, measured from the die's south-west corner.

.. list-table:: Signal pins by edge (release-2)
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

The core area is 5.810 mm2. Run release-2's ``layout-figures`` gave a starting utilization of 61.3% (1.521 mm2 of synthesized cells, 0.227 mm2 of growth to scan flops and 1.816 mm2 of macros, from release-2's own synthesis) and 64.7% after routing (1.946 mm2 of cells and 1.816 mm2 of macros, with the 1.519 mm2 of fill and decap cells left out).

Keep-outs
~~~~~~~~~

- The chip places nothing inside the outline and routes nothing over it on Metal1 to TopMetal1. The block's own routes and supply straps use all of these layers, and the abstract closes each of them over the whole block.
- TopMetal2 over the block belongs to the chip. The block has no TopMetal2 shape at all, fill included: release-2's ``tm2-spacing`` found no shape on any of the layer's four datatypes (134/0, 134/2, 134/4 and 134/22) in release-2's final GDS. The spacing and density of TopMetal2 over the block are therefore the chip's to check.
- TopVia2 may land only inside the ten supply taps. Anywhere else over the block, TopMetal1 carries the block's supply straps and signal routes.

Supply
------

The block has one supply, VDD, and one ground, VSS. The macros' array supply is tied to VDD inside the block. TopMetal1 straps 6 um wide run north to south over the whole height of the block at a 60 um pitch for each rail, 51 for each (VSS from x = 22.08 um, VDD from x = 52.08 um, release-2's DEF), and each rail is fed through five taps on them, which are its supply pins. A tap is a 6 um by 6 um TopMetal1 square on a strap of its rail, and the VDD and VSS taps of one position sit on neighbouring straps, 30 um apart.

.. list-table:: Supply taps, centres in um from the die's south-west corner (release-2's DEF)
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

The chip's TopMetal2 grid must land vias on all ten taps. A tap holds at most a 3 by 3 array of TopVia2 (0.9 um cuts at 1.06 um spacing, 0.5 um inside the tap and inside the chip's TopMetal2). Because the two taps of a position share their y coordinate, a TopMetal2 strap that runs east to west through one tap also passes over the other, so each tap needs its own north-to-south piece of TopMetal2 or a jog. Where the chip runs wide TopMetal2 lines side by side, it must keep the kit's rule TM2.bR: lines wider than 5 um that run parallel for more than 50 um must be at least 5 um apart. Two parallel straps centred on the two taps of one position may therefore be at most 25 um wide each. Narrower lines need only the ordinary 2 um TopMetal2 spacing. The rule's values are those of the kit's rule file, which release-2's ``tm2-spacing`` reads (TM2.bR: space 5 um for lines wider than 5 um over a parallel run beyond 50 um). That check passed on release-2's GDS with no wide part and no violation, since the block has no TopMetal2, and its fault case, two 6 um lines 4 um apart over 60 um, was caught at 4.000 um.

Static drop
~~~~~~~~~~~

The specification allows a static drop of 2% of the supply at 1.25 times full-load power, on each rail, measured from the taps. We measured the block's share with OpenROAD's grid analysis, with the five taps of each rail as its only sources, at the typical corner (1.2 V, 25 C). The currents come from the standard-cell and macro power of the full-load bench run over its loaded window (3924 ns to 63196 ns), from the same activity and parasitics as the power measurement (``make ir-drop`` in run release-2, on release-2's final DEF, with the activity on all 430,751 instance pins). The grid is linear in its currents, so the drop at 1.25 times the load is the measured drop times 1.25.

.. list-table:: Static drop of the block from its taps (release-2, ``build/measure/ir/ir_drop.txt``)
   :header-rows: 1

   * - Rail
     - At full load (97.8 mW)
     - At 1.25 times full load
     - Share of the 2% used
     - Worst point
   * - VDD
     - 7.44 mV, 0.62%
     - 9.31 mV, 0.78%
     - 39%
     - Metal1 rail of a fill cell at (10.6, 113.4) um
   * - VSS
     - 5.98 mV, 0.50%
     - 7.48 mV, 0.62%
     - 31%
     - VSS pin of a clock buffer, on Metal1, at (91.6, 1530.6) um

Both worst points lie near the west edge of the core: the VDD point near its south-west corner, about 850 um from the nearest VDD tap, and the VSS point in its north-west part, about 660 um from the nearest VSS tap (in release-1 both lay in the south-east corner, about 790 um and 820 um from their taps). The 2% of 1.2 V is 24 mV on each rail, so at 1.25 times full load the block leaves 14.69 mV on VDD (1.22% of the supply) and 16.52 mV on VSS (1.38%) to the chip's grid, its TopVia2 and everything up to the pads, in this reading (but see the router's reading below, which the chip should budget with). The block draws about 81 mA at full load (97.766 mW in release-2's ``power-loads``, 66.950 mW of cells and 30.816 mW of macros) and 102 mA at 1.25 times, which is about 20 mA a tap if the taps share it evenly (the share of each tap was not measured). With the kit LEF's 2.2 ohm a TopVia2 cut, a 3 by 3 array is about 0.24 ohm, or about 5 mV at 20 mA. The chip must count this in its part of the budget.

Release-2's ``power-loads`` target ended in FAIL, on its own design target and not on a missing figure: the one-port load draws 54.0% of the full load's standard-cell power (36.138 mW of 66.950 mW), against a target under 40% (release-1: 68.9%). Its idle load draws 7.3% (4.909 mW), within its target under 15%. Its three bench runs, their windows and the timer's totals completed, and ``ir-drop`` took the full load's activity, parasitics and power from them (the solver's 97.8 mW agrees with the power report's 97.77 mW within the 1% that ``ir-drop`` checks). ``ir-drop`` itself passed, and so did its fault case.

Sign-off judges the block's drop at full-load power (at most 1.6% of the supply) with its own workload window and extraction, with the five TopMetal1 pin shapes of each rail as ideal supplies. In release-2's sign-off run (check ``ir`` of ``build/signoff/asyut_l2/report.json``) it gave 7.32 mV (0.61%) on VDD and 5.84 mV (0.49%) on VSS at 97.1 mW (sign-off's power check: 67.8 mW of cells and 29.2 mW of macros). The figures of ``ir-drop`` at full load are 0.12 mV and 0.14 mV higher.

The flow's own final report solves the same grid in the router. In release 1.0 (run release-1) it printed 34.9 mV (2.91%) on VDD and 37.5 mV (3.13%) on VSS, but those figures were not the block's: the report took slow-corner powers under the timer's default activity (214 mW) and layer resistances fitted to signal wires. Given the kit's resistances and the full load's instance powers, the router's solver read 14.91 mV on VDD and 14.59 mV on VSS at full load on release-1's layout (run ir-report-1, runs/ir-report-1.rst). Since release 1.1 the final report is given those inputs. On a new layout it leaves the drop out, and says why, because the instance powers come from a simulation of that layout's own netlist: in release-2 it did so, since ``make power-loads`` had not yet written them when the final stage ran. On release-2's layout the router's solver reads 13.4 mV (1.11%) on VDD and 11.2 mV (0.93%) on VSS at full load (97.77 mW), 16.8 mV (1.40%) and 14.0 mV (1.17%) at 1.25 times (run ir-report-2: the final stage run again in the project's build, whose final DEF and netlist are byte for byte release-2's, with the full-load instance powers of ``make power-loads``, which are byte for byte release-2's; runs/release-2.rst, section Static drop). The block meets the 2% limit in every reading. The chip team should budget with the router's reading, which is the higher one and leaves 7.2 mV on VDD and 10.0 mV on VSS for the chip's grid, TopVia2 and pads. The gap between the two solvers is only partly explained. On release-1's layout (run ir-report-1), OpenROAD's solver, which ``make ir-drop`` uses and whose reading sign-off's own came within 2% of, behaved as if the rail under each cell's supply pin were lossless, which lowered its reading by about 11%, and the rest of the 30% to 36% was not explained. On release-2's layout the router reads 1.80 times ``ir-drop``'s full-load drop on VDD and 1.87 times on VSS, against 1.52 and 1.46 times on release-1's, and the gap was not taken apart again.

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

The insertion delay from each clock pin to the block's register clock pins is given below for the slow and fast corners, from release-2's ``layout-figures`` on release-2's final DEF. It is the tree's own delay, without the 5% derates and with nominal extraction, whereas sign-off scales the capacitance by 1.12 at the slow corner and 0.88 at the fast corner. The chip's tree builder should balance against the mean.

.. list-table:: Insertion delay to the register clock pins, minimum, mean and maximum, and skew in ns (release-2, ``build/measure/layout/layout_figures.txt``)
   :header-rows: 1

   * - Clock
     - Register pins
     - Slow (1.08 V, 125 C)
     - Slow skew
     - Fast (1.32 V, -40 C)
     - Fast skew
   * - ``clk``
     - 15,483
     - 1.954, 2.100, 2.380
     - 0.426
     - 0.897, 0.968, 1.073
     - 0.175
   * - ``cfg_clk``
     - 98
     - 2.203, 2.209, 2.214
     - 0.011
     - 0.950, 0.955, 0.958
     - 0.008
   * - ``jtag_tck``
     - 77
     - 0.512, 0.523, 0.526
     - 0.014
     - 0.231, 0.240, 0.242
     - 0.011

Of the ``clk`` skew, 0.247 ns at the slow corner and 0.114 ns at the fast corner lie among the 218 flops clocked directly by one gate, pipeline 1's root gate (the largest spread behind any one gate or mux). Inside the block the mean ``cfg_clk`` register is 0.109 ns later than the mean ``clk`` register at the slow corner and 0.013 ns earlier at the fast corner. Sign-off times these paths with the clocks aligned at the pins.

The 21 macros are clocked ahead of their flops on purpose. Against the mean of the flops behind the same gate, their clock pins are 0.151 to 0.493 ns earlier at the slow corner (0.323 ns on average), in release-2's ``layout-figures``. At the fast corner they range from 0.212 ns earlier to 0.010 ns later (0.115 ns earlier on average): the two code macros of pipeline 1's bank 0 arrive 0.010 ns after the mean of their flops, and the other 19 ahead of it. Sign-off, which times every macro path with its derates and scaled extraction, passed. The earliest macro clock pin, that of the data macro of way 0 in pipeline 0's bank 1, arrives 1.680 ns after ``clk`` at the slow corner.

``layout-figures`` does not measure the typical corner, and no release-2 output gives a mean over the register pins there. The typical figures are those of release-2's hand-off models, whose clock tree path arcs give a minimum and a maximum at zero input slew, not a mean: ``clk`` 1.023 to 1.415 ns, ``cfg_clk`` 1.374 to 1.381 ns and ``jtag_tck`` 0.268 to 0.277 ns (see the table under Hand-off views, with the slow and fast models for comparison).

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

These budgets are not a run figure. They are the input and output delays of ``constraints/interfaces.sdc``, with the clocks of ``func.sdc``, ``mbist.sdc`` and ``shift.sdc``, and were checked against those files at commit 3ac3db0, the commit of release-2, where every file under ``constraints/`` is the same as at 6fe3b3d, the commit of release-1. ``jtag_tck`` has a 50 ns period in every mode. Inside the block, the path from each reset pin is bounded to 8 ns without a hold check, and the BIST start and status crossings between ``jtag_tck`` and ``clk`` to 8 ns, with no hold check between the two clocks.

Resets
------

Each of the three resets passes through a synchronizer in its own domain. ``rst_n`` and ``cfg_rst_n`` are asserted and released on a clock edge, and ``jtag_trst_n`` asserts at once and is released on a clock edge. What each reset clears is given in the interface specification, section Resets.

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
- The block needs no order of release. The domains are independent, and a reset of one domain alone leaves the others working. Release-2's netlist reset check (``reset-xcheck``, on release-2's final netlist, ``build/netsim/reset-xcheck/sim.log``) started all three resets low at time 0 from an unknown state, and released each after its minimum number of rising clock edges, in the middle of the clock's low phase: ``rst_n`` at 34.0 ns, ``cfg_rst_n`` at 64.0 ns and ``jtag_trst_n`` last, at 165.8 ns. All 18 control outputs were known from the release of their own domain's reset through the 600 ``clk`` cycles that followed, and the TAP read IDCODE 1a572001, so the check passed. Data outputs are not judged by the check. Of them, only the 32 bits of ``s_axil_rdata`` were still unknown at its end, so the chip must take ``s_axil_rdata`` only with ``s_axil_rvalid``. The check's fault case, a netlist in which ``ckpt_lost`` is not reset, was caught.
- ``rst_n`` must also reset the memory controller's end of the AXI4 link and the L1 side of the four core ports. ``cfg_rst_n`` must also reset the master of the control link. AXI resets both ends of a link together, and a reset of one end in mid-burst leaves the other end waiting for beats that never come.
- Requests outstanding when ``rst_n`` falls get no response. The L1s drop them with their reset.
- ``jtag_trst_n`` resets the TAP at once, and its release reaches the TAP after two ``jtag_tck`` rising edges, so ``jtag_tck`` must run for the TAP to leave reset. Five ``jtag_tck`` cycles with ``jtag_tms`` high reset the TAP as usual.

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

The block has eight scan chains between ``scan_in[7:0]`` and ``scan_out[7:0]``, of 1947 or 1948 flops each (chains 1 and 5 have 1948), 15,578 scan flops in all, none of them inverting. Run release-2 traced the chains in its final netlist, found every scan flop on a chain, and shifted a marker through each, which came out after exactly its traced length (``make scan-flush``, ``build/netsim/scan-flush/chains.txt`` and ``sim.log``: 8 chains passed in 2044 shift cycles). Its fault case, chain 3 broken after 25 flops, was caught. Scan test runs with ``scan_mode`` = 1 throughout, ``scan_en`` = 1 to shift and 0 to capture, and ``clk`` at 25 MHz, so one load takes 1948 cycles, about 78 us. In scan mode every clock gate is forced open, the ``cfg_clk`` flops take ``clk``, and the reset synchronizers are bypassed so that the tester drives the reset pins directly. The TAP and the first stage of each synchronizer are not on the chains.

In functional use the chip ties ``scan_mode`` and ``scan_en`` low.

Memory BIST
-----------

The BIST is reached through the TAP (IDCODE, BYPASS and MBIST instructions, given in the interface specification, section Test access and memory BIST). A run goes as follows:

1. Load the MBIST instruction and update the data register with bit 0 set.
2. The block closes its core ports and waits until every unit is idle. If any line is Dirty or Speculative, the start is refused and reported, and the ports reopen.
3. Otherwise the engine runs March C- over each bank's five macros in turn and then over the victim buffer. The core ports stay closed during the run.
4. Read the MBIST register until its done bit is set, and take the fail map from it or from the BIST_FAILS register.

After a run every line is Invalid. A run is therefore meant for start-up or for a system that has committed and written back its data. In release-2's netlist simulation through the TAP (``make bist-netlist`` on release-2's final netlist, ``build/netsim/bist-netlist/sim.log``), a run took 21,438 ``clk`` cycles from the request to the read of the result (110 polls), about 0.17 ms at 125 MHz, with the core ports closed for 21,170 of them. It ended with the MBIST register at 000000c: done, passed, not refused, and an empty fail map. Each of the 21 macros saw every word written and read by the March (2560 writes and 2560 reads on the 512-word macros, 320 of each on the 64-word ones). The fault case, the eight code macros with a stuck bit, failed as expected.

Timing assumptions
------------------

The block was closed and signed off under these assumptions, which the chip's timing of the block must share:

- Every path carries a 5% on-chip-variation derate (0.95 early and 1.05 late on cell and net delays), a setup uncertainty of 0.25 ns and a hold uncertainty of 0.05 ns.
- The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The SRAMs are timed with the kit's SRAM Liberty of the same corner, except at the fast corner, where the kit has no SRAM view at -40 C and the ``fast_1p32V_m55C`` view is used. Release-2's corner sessions read exactly these files (``sg13g2_stdcell_fast_1p32V_m40C.lib`` with the three ``RM_IHPSG13_1P_*_bm_bist_fast_1p32V_m55C.lib``, and the same-corner files at slow and typical), as their logs show.
- Extracted capacitance is scaled by 1.12 at the slow corner, 1.0 at the typical and 0.88 at the fast corner, as sign-off scales it. The hand-off sessions extract with copies of the kit's rules scaled so (``build/asyut_l2/base/rules/``).
- The hand-off models and their sessions' slacks leave out the inputs' ``sg13g2_buf_2`` drivers (see below). The SDC views keep them.
- Inputs are driven by a ``sg13g2_buf_2`` and outputs loaded with 20 fF.

Hand-off views
--------------

Run release-2 built every view with ``make handoff`` from its final layout, the layout of route-17, and checked them. The views are in ``build/asyut_l2/base/handoff/`` of that build, and every figure in this section is read from them and from the logs under ``handoff/work/``.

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

The abstract closes each layer that the block uses over the whole block, rather than growing the block's own shapes into obstructions. In release-2's LEF each of Metal1 to Metal5 and TopMetal1 has one obstruction rectangle from (0, 0) to (3070.08, 1927.8) um. The block leaves TopMetal2 to the chip, so the chip may route over the block on TopMetal2 alone. The grown shapes would leave gaps between the block's wires on the lower layers, in which a chip wire could pass without the spacing to those wires being checked (about 16,000 obstruction rectangles on the layout of scanfix-1, run handoff-1, not counted again on release-1 or release-2).

``make handoff-check`` fails unless every view exists and is not empty, the LEF macro's pins, each Liberty cell's pins and the netlist module's ports agree by name and direction, the supplied netlist has the LEF's supply pins besides, and each Liberty file names its own corner's voltage and temperature. ``make handoff-check-fault`` runs the check on a copy of the LEF without the pin ``jtag_tdo`` and passes only if the check names that pin.

What the chip needs to know
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Liberty views are interface models made by the router from the routed layout. They hold the setup and hold checks of the inputs, the clock-to-output arcs of the outputs, the pin loads and the limits, with extracted wires and propagated clocks. Paths inside the block are not in them and are covered by the block's own sign-off. The models are of mode ``func`` (``scan_mode`` = 0). Scan shift and BIST are timed at the chip with the netlist, the SPEF and the SDC of their mode.

Each model carries the block's clock tree. Every check and arc of a port counts from the block's clock pin, with the tree inside, and the clock ports have arcs of type ``min_clock_tree_path`` and ``max_clock_tree_path`` that give the insertion delay to the chip's tree builder. The models were written without the block's boundary drivers, so each arc starts at the pin with the slew that the chip gives it.

.. list-table:: Clock insertion delay and minimum period in the models of release-2, rising clock pin, positive-unate arcs at zero input slew
   :header-rows: 1

   * - Corner
     - ``clk`` (ns)
     - ``cfg_clk`` (ns)
     - ``jtag_tck`` (ns)
     - ``clk`` minimum period (ns)
   * - slow
     - 1.649 to 2.349
     - 2.188 to 2.197
     - 0.423 to 0.435
     - 7.828
   * - typical
     - 1.023 to 1.415
     - 1.374 to 1.381
     - 0.268 to 0.277
     - 4.984
   * - fast
     - 0.670 to 0.938
     - 0.934 to 0.939
     - 0.182 to 0.190
     - 3.454

Each range runs from the ``min_clock_tree_path`` to the ``max_clock_tree_path`` arc, and it spans the macros' clock pins as well as the registers'. For ``clk`` at the slow corner release-2's models give 1.649 ns to 2.349 ns, against 1.954 ns to 2.380 ns over the register pins under Clocks. The ends of the arc were traced on release-1 only. There the slow model gave 1.413 ns to 2.298 ns, and a timing session on release-1's layout with the slow hand-off SPEF and the models' constraints (an ad-hoc reading, not one of the project's checks) found the earliest ``clk`` pin to be the clock pin of the tag macro of pipeline 1's bank 0, at 1.343 ns with the 0.95 early derate, which is 1.413 ns without it (release-1's ``layout-figures`` put the same pin at 1.486 ns, as a late arrival on nominal extraction), and the latest to be a register at 2.413 ns with the 1.05 late derate, 2.298 ns without it. The lower end of release-1's arc was therefore a macro, which the block clocks early on purpose (see Clocks), and not a register. Release-2's lower end, 1.649 ns, lies 0.305 ns before the earliest register pin of release-2's ``layout-figures`` (1.954 ns) and 0.031 ns before its earliest macro clock pin (1.680 ns), which suggests a macro again, but its end point was not traced. The fast corner's arcs (0.670 ns to 0.938 ns in release-2, against 0.897 ns to 1.073 ns over the registers) were not traced in either release. The chip's timer sees the models' arcs. The means under Clocks remain the figure to balance against. ``jtag_tck`` has negative-unate clock tree path arcs besides, for end points reached through an inversion: 0.4505 ns (slow), 0.286 ns (typical) and 0.192 ns (fast) from a falling pin. The models' minimum periods of ``cfg_clk`` are 3.305, 2.107 and 1.454 ns, and of ``jtag_tck`` 5.139, 3.344 and 2.369 ns, at the slow, typical and fast corners.

The models carry no on-chip-variation derate. Each arc is the block's timing without its 5% derates, and the chip applies its own derates to the block's arcs. With 5% applied, the two ports compared gave the block's own reading at the slow corner in run handoff-1, on the older layout of scanfix-1: ``core_rsp_valid[0]`` rose 2.318 ns after ``clk`` at the earliest, 0.95 times that model's 2.440 ns, and ``core_req_ready[0]`` 3.570 ns at the latest, 1.05 times that model's 3.400 ns. This comparison was not made again on release-1 or release-2. Release-2's slow model gives 3.306 ns and 3.506 ns for the same two arcs at zero clock slew and the smallest load (release-1's gave 2.814 ns and 3.361 ns).

Each view rests on the SRAM Liberty given under Timing assumptions. The fast view names the cells' -40 C as its temperature.

The SDC views keep the ``sg13g2_buf_2`` drivers and 20 fF loads of the block's sign-off. Their port budgets are referred to the clock pin of one block register for each clock, the one nearest the mean arrival, so at the chip that pin takes the block instance's path. In run handoff-1, on scanfix-1's layout, each SDC view read back at the slow corner gave the same worst setup and hold slack and total negative slack as the constraints it was made from. Release-2's mode sessions, like release-1's, do not report slack, so this was not repeated.

``asyut_l2.v`` keeps the 57 antenna diodes of release-2's layout, since the SPEF names their pins.

Results
~~~~~~~

In run release-2 the GDS took 1 s, the abstract and netlists 4 s, each corner's session 21 s and each mode's 5 to 6 s. The check passed (``handoff check: PASS, 1086 ports agree in the netlist, the LEF and 3 Liberty views``, with the supplied netlist's 1088 pins and each Liberty's corner), and the fault case was caught (``FAIL pin jtag_tdo is in the netlist but not in the LEF``).

The corner sessions read these worst slacks in mode ``func`` (``handoff/work/CORNER/corner.log``):

.. list-table:: Worst slack of the corner sessions, ns (release-2)
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +0.172
     - +0.078
   * - typical
     - +1.662
     - +0.047
   * - fast
     - +2.308
     - +0.020

These sessions time the block as its models are made, without the inputs' ``sg13g2_buf_2`` drivers, so their hold slacks are smaller than those of release-2's routed checks with the drivers (mode ``func``: setup +0.172 ns slow and +2.281 ns fast, hold +0.179 ns slow and +0.092 ns fast, ``build/asyut_l2/base/reports/routed_func_CORNER.log``). The slow corner's setup slack is the same. At the fast corner the session reads 0.027 ns more setup slack than the routed check (+2.308 ns against +2.281 ns), a difference that was not traced; in release-1 the two agreed at both corners.

.. list-table:: Views of run release-2 (sizes in MB of 10^6 bytes)
   :header-rows: 1

   * - View
     - Size (MB)
     - Contents
   * - GDS
     - 186.5
     - 
   * - LEF
     - 0.61
     - 3070.08 um by 1927.8 um, 1086 signal pins on Metal2 and Metal3, ``VDD`` and ``VSS`` with five TopMetal1 taps each
   * - Liberty
     - 3.39 (slow), 3.42 (typical), 3.43 (fast)
     - 1086 pins, 587 inputs and 499 outputs
   * - netlist
     - 16.9
     - 120,903 instances: 21 macros and 120,882 standard cells, 57 of them antenna diodes
   * - netlist with supplies
     - 45.8
     - 553,407 instances, 432,504 of them fill cells
   * - SPEF
     - 247.9 (slow), 241.5 (typical), 231.9 (fast)
     - 122,370 nets
   * - SDC
     - 0.49 (``func``, ``mbist``), 0.51 (``shift``)
     - 

.. list-table:: Clock-to-output of ``core_rsp_valid[0]``, rising, at zero clock slew and each table's smallest load, early and late arcs (release-2)
   :header-rows: 1

   * - Corner
     - Load (fF)
     - Delay (ns)
   * - slow
     - 2.3
     - 3.306, 3.308
   * - typical
     - 2.1
     - 2.042, 2.044
   * - fast
     - 1.8
     - 1.342, 1.343

The slow model's minimum period of ``clk``, 7.828 ns, is within the 8 ns clock.

Derivative with four pipelines
------------------------------

The derivative is the same block built with four bank pipelines (``make VARIANT=quad``), a product configuration that the chip may take in place of the base. Its ports, registers, behaviour at the ports, clocks, modes, port budgets, resets and test access are those of the base, and everything above holds for it except the figures in this section. Its peak is one hit per bank per cycle (4000 per 1000 cycles in its full-load bench run) against two a cycle for the base. Only one of the two can sit in a chip, since both are the cell ``asyut_l2``. The figures below come from the derivative's first layout (runs quad-route-1 and quad-route-2, whose databases are identical at every stage) and the own checks on it, recorded as run quad-1. Release 1.2's release run, release-3, built the same layout again from a clean clone (final DEF MD5 ed01f8b48e203ceff04cbf8f70f4dad8 in all three), and its own checks gave the same figures (runs/release-3.rst).

.. list-table:: Derivative against the base
   :header-rows: 1

   * - Item
     - Base (release-2)
     - Derivative (quad-1)
   * - outline
     - 3070.08 um by 1927.8 um (5.92 mm2)
     - 3357.6 um by 2109.24 um (7.08 mm2)
   * - standard cells
     - 120,882, 15,658 flops
     - 174,613 (16 antenna diodes among them), 21,907 flops, and 523,928 fill cells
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
     - 66.95 mW of cells, 30.8 mW of macros
     - 90.75 mW of cells, 45.78 mW of macros
   * - static drop at 1.25 times full load, project's solver
     - 0.78% VDD, 0.62% VSS
     - 0.95% VDD, 0.89% VSS
   * - the same by the router's solver
     - 1.40% VDD, 1.17% VSS
     - 1.56% VDD, 1.55% VSS
   * - ``clk`` insertion delay, mean and skew
     - 2.100 ns and 0.426 ns slow, 0.968 ns and 0.175 ns fast
     - 2.488 ns and 0.339 ns slow, 1.166 ns and 0.218 ns fast
   * - ``cfg_clk`` insertion delay, mean
     - 2.209 ns slow, 0.955 ns fast
     - 2.755 ns slow, 1.195 ns fast
   * - ``jtag_tck`` insertion delay, mean
     - 0.523 ns slow, 0.240 ns fast
     - 0.506 ns slow, 0.224 ns fast
   * - macros ahead of their flops, slow
     - 0.151 to 0.493 ns
     - 0.172 to 0.599 ns

The pins keep the base's order and layers. They spread over the longer edges, so the pitch is 2.94 um or 3.36 um on the west edge, 4.2 um on the east edge and 1.92 um or 2.4 um on the north edge. The taps sit at the quarter points and the centre of the new outline, on TopMetal1 straps of the same width and pitch. The chip budgets the drop with the router's reading, the higher one, which leaves 5.3 mV on VDD and 5.4 mV on VSS of the 24 mV that 2% of 1.2 V allows at 1.25 times full load.

The derivative's hand-off views are the base's thirteen, in ``build/asyut_l2/quad/handoff/``, made and checked by the same targets with ``VARIANT=quad`` (``make handoff`` writes both configurations'). The check passed with 1086 ports agreeing in the netlist, the LEF and the three Liberty files, and its fault case was caught. The corner sessions read setup +0.255 ns and hold +0.176 ns at the slow corner, +1.828 ns and +0.102 ns at the typical corner, and +2.419 ns and +0.043 ns at the fast corner, in mode ``func`` without the inputs' drivers. The GDS is 251.6 MB, the SPEF 332 to 355 MB.

Open points
-----------

These points are open or unchecked:

- Path exceptions with ``-through`` or ``-to`` are left out of the models, which may then be too tight. In this block those are the bounds and hold exceptions between ``jtag_tck`` and ``clk``. Each of release-2's corner sessions warns of it.
- The hand-off check compares names and directions only. Pin positions and the LEF against the GDS are not compared. The models' figures were compared with the block's own timing only for the two ports above, and only in run handoff-1, not on release-1 or release-2.
- The models' clock tree path arcs span the macros and the registers, so they differ from the register insertion delay under Clocks (see Hand-off views). Their end points were traced at the slow corner of release-1 only, not on release-2. At the typical corner there is no register-pin mean, only the models' range.
- Whether the chip's grid lands vias on the TopMetal1 taps, which lie under the TopMetal1 obstruction, has not been tried.
- The static drop of release-2 uses the via resistances of the kit's technology LEF (20 ohm a cut from Via1 to Via4, 4 ohm for TopVia1), which are ten times those in the platform's RC settings. The figure is therefore on the pessimistic side if the LEF's are high. The current of each tap and the drop at the slow corner were not measured.
- The chip's budget rests on the router's reading of run ir-report-2 (7.2 mV left on VDD, 10.0 mV on VSS at 1.25 times full load), the higher of the two solvers. Why the router reads 1.80 to 1.87 times OpenROAD's drop on release-2's layout is not known.
- The TopVia2 resistance at the taps, about 5 mV at 1.25 times full load with an even share, rests on the LEF's 2.2 ohm a cut and on that even share.
- Only one order of reset release was simulated (``rst_n``, ``cfg_rst_n``, ``jtag_trst_n``, in release-2's ``reset-xcheck``).
- Release-2's ``power-loads`` target fails on its one-port target (54.0% of the full load's standard-cell power, target under 40%; release-1: 68.9%). The figures that these notes take from it, the full-load power and activity behind the static drop, are complete.
- The derivative's figures come from its first layout, which release-3 rebuilt byte for byte, and the own checks of quad-1 and release-3. The kit's extra DRC rules have not run on its GDS. The router's solver reads 1.64 and 1.74 times the project's drop on its layout, against 1.80 and 1.87 times on release-2's, and the gap is not explained for either.
- Release-2's ``gated-share-fault`` failed because its fault case, written for release 1.0, no longer makes a bad input (95.1% of the flops stay gated). Commit 46b0b29 mends it after the release, and release-3 ran the mended case on the same netlist: 73.7% with pipeline 0's gates bypassed, caught.

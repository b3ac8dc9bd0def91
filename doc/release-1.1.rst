Asyut-L2 release 1.1
====================

Release 1.1 of ``asyut_l2`` is commit 3ac3db0. It recovers power at partial
load with clock enables alone; no cycle changes at any port and the hit latency
stays 7 cycles. Every result below comes from run release-2, ``make signoff``
started from a clean clone of that commit with an empty build folder, placed
beside the project's checkout so that sign-off compared the locked limits
(runs/release-2.rst). Later commits on the branch add this note, the run's
record, documents, the wording of the pending row, and a mended fault case of
the gated-share check (below); none changes the design, its constraints or its
flow.

What changed since release 1.0
------------------------------

Release 1.0 (commit 6fe3b3d, run release-1) missed one target: one port hitting
every cycle took 68.9% of the full load's standard-cell power, against 40%.
Its breakdown by unit showed the victim buffer, the memory interface and both
miss engines at full power under hits alone, because their clock gates opened
on any bank's traffic. Release 1.1 makes three RTL changes, to clock enables
only (runs/power-2.rst; design review, section Fourth review):

1. The memory interface's and the victim buffer's root gates open for their own
   work and while a miss engine is away from IDLE or a victim-buffer entry is
   Committed or draining; each miss engine gets a leaf gate of its own.
2. Each way's capture flops get a leaf gate, opened by a read of that way.
3. The line state gets a leaf gate per group of eight sets.

Every output of the eleven bench runs is the same, edge by edge, as on release
1.0's RTL (``make port-compare``), the six locked bench sources are unchanged,
and a clock-gating testbench (tests/gating/) covers the cases of the review
that the locked bench does not reach.

Sign-off
--------

Run release-2's sign-off run (``signoff run signoff/asyut_l2.toml -j 4``, the
last step of ``make signoff``) ended ``SIGNOFF PASS asyut_l2: 30 passed; not
applicable: frozen, rebuilt, levels, faults``, with ``lock`` compared and
passed. The sign-off command's release run on the
same build (``signoff run signoff/asyut_l2.toml --release -j 4``, run
release-bars-2) ended with the same verdict and the same 30 checks, and refused
nothing. It applied the release bars, left out the kit's extra rules, as it
does for more than 10,000 cells, and judged the mutants by the design's own
bench alone, so its control figure is 80% (16 of 20). The kit's extra rules
ran once on the same GDS in their own run, drc-extra-4 (``make drc-extra``,
5 h 18 min): the drc check passed with all 272 of them and no marker
(runs/drc-extra-4.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2 (release 1.1)
     - release-1 (release 1.0)
   * - setup slack
     - +0.194 ns, worst of every mode and corner
     - +0.204 ns
   * - hold slack
     - +0.088 ns
     - +0.090 ns
   * - clock latency, skew, port skew
     - 2.22 ns, 0.458 ns, 0.302 ns at the slow corner
     - 2.21 ns, 0.432 ns, 0.314 ns
   * - clock slew at registers
     - 65 ps
     - 82 ps
   * - power at full load
     - 97.1 mW (67.8 mW cells, 29.2 mW macros)
     - 137.6 mW (108.3 mW cells, 29.2 mW macros)
   * - static IR drop at full load
     - 0.61% (7.3 mV), limit 1.6%
     - 0.82% (9.9 mV)
   * - placed cells
     - 120,882 (90,981 logic cells), 15,658 registers
     - 119,909 (91,687 logic cells), 15,648 registers
   * - wire length
     - 9.60 m, 967,673 vias
     - 9.65 m, 955,200 vias
   * - bench, coverage
     - 11 of 11 runs, 100% of lines and branches
     - the same
   * - mutants, all and control
     - 86.7% (26 of 30) and 80% (16 of 20) by the design's own bench, 85% of the control set with the clock-gating bench
     - 93.3% and 85%
   * - gate-level bench
     - 22 of 22 runs on the synthesized and final netlists
     - the same
   * - DRC, LVS, antennas
     - clean
     - clean

``make signoff`` itself ended with an error, for two targets: the power
target, which fails while the one-port ratio is missed, and the gated-share
check's fault case, which no longer made a bad input (below). Every other
target passed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - release-2
     - release-1
   * - Standard-cell power at full load
     - measured
     - 66.950 mW
     - 109.263 mW
   * - Standard-cell power, idle
     - under 15% of full load
     - 7.3% (4.909 mW), met
     - 4.3%
   * - Standard-cell power, one port hitting every cycle
     - under 40% of full load
     - 54.0% (36.138 mW), missed
     - 68.9% (75.237 mW)
   * - Flops behind clock gates
     - at least 90%
     - 96.5% (15,114 of 15,658)
     - 96.5% (15,104 of 15,648)
   * - Static IR drop at 1.25 times full load, from the five TopMetal1 taps of each rail
     - 2% of 1.2 V on each rail
     - 0.78% (9.31 mV) on VDD, 0.62% (7.48 mV) on VSS
     - 1.02%, 1.04%
   * - Memory BIST through the TAP on the final netlist
     - all 21 macros pass, result read through the TAP
     - passed, fail map 000000, 21,438 ``clk`` cycles
     - the same
   * - Scan flush on the final netlist
     - every chain shifts at 25 MHz
     - 8 chains of 1,947 or 1,948 flops, each marker out after exactly its length
     - 8 chains of 1,946
   * - Four-state reset on the final netlist
     - no control output unknown after reset
     - 18 control outputs known from the release of their reset
     - the same
   * - Equivalence of the final netlist with the RTL
     - equivalent
     - equivalent, with ``scan_en`` held at 0
     - the same
   * - TopMetal2 spacing (TM2.bR)
     - no violation
     - no TopMetal2 shape in the block
     - the same
   * - Utilization
     - 62% at the start
     - 61.3% at the start, 64.7% after routing
     - 61.4%, 64.7%
   * - Hand-off pin check
     - LEF, Liberty and netlist agree
     - 1,086 ports agree in the netlist, the LEF and the three Liberty views
     - the same

Each check's fault case ran in the same run and was caught, except that of the
gated share. Written for release 1.0, it bypasses pipeline 0's root gate, and
with the new leaf gates behind it 95.1% of the flops still count as gated, so
the check passed on it. Commit 46b0b29, after the release, bypasses every gate
of pipeline 0, root and leaves; on release-2's final netlist the share then
falls to 73.7% and the fault case passes.

Power at partial load
---------------------

The victim buffer, the memory interface and the two miss engines drew 30.8 mW
at full load and 30.7 mW at one port in release-1; in release-2 they draw
6.3 mW and 4.7 mW. The one-port ratio fell from 68.9% to 54.0%, and stays above
the 40% target: with two pipelines one port carries half of the pipelines'
traffic and keeps one of four ports open, which puts a floor of about 46% under
the ratio with this layout's idle share (plan, section Power at partial load).
Sign-off's own full-load power fell from 137.6 mW to 97.1 mW.

Hand-off views
--------------

``make handoff`` rebuilds the views from the routed layout that ``make final``
leaves in the build folder, as in release 1.0: GDS, abstract LEF, netlists with
and without supplies, Liberty and SPEF at the slow, typical and fast corners,
each written in a session with its own corner alone loaded, and the SDC of each
mode. How the chip uses them, with release-2's figures, is in the integration
notes.

Pending rows
------------

``signoff/pending`` holds one row, which is the project's own:

- ``one_port_ratio``: 54.0% of full-load standard-cell power against 40%
  (release-2), from 68.9% in release 1.0; the floor with two pipelines is about
  46%.

Open
----

- The one-port power ratio, above.
- Global routing leaves 49 tracks over its adjusted capacity on its last pass
  (78 in release 1.0), each such edge with free tracks. Detailed routing ends
  with no violation.
- The bench's weaknesses and the mutants that survive by reasoning, listed in
  tb/README.rst (four of 30 and three of 20 in release-2, all seven reasoned
  there, none new since mutants-9).
- The open points of the integration notes: the hand-off models' clock tree
  arcs span the macros as well as the registers and were traced at the slow
  corner only, each tap's current is not measured, the two grid solvers' gap is
  only partly explained, and only one order of reset release was simulated.

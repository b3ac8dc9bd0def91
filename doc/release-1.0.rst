Asyut-L2 release 1.0
====================

Release 1.0 of ``asyut_l2`` is commit 6fe3b3d. Every result below comes from
run release-1, ``make signoff`` started from a clean clone of that commit with
an empty build folder (runs/release-1.rst). Later commits on the branch add
only this note, the run's record, documents and the wording of the pending row.

Sign-off
--------

Run release-1's sign-off run (``signoff run signoff/asyut_l2.toml -j 4``,
the last step of ``make signoff``) ended ``SIGNOFF PASS asyut_l2: 29 passed;
not applicable: lock, frozen, rebuilt, levels, faults``. The sign-off
command's release run on the same build (``signoff run
signoff/asyut_l2.toml --release -j 4``, run release-bars-1) ended with the same
verdict and the same 29 checks, and refused nothing. The release applied its
release bars, and left out the kit's extra rules, as it does for more than
10,000 cells.

``lock`` had nothing to compare in either run, because the clone sat outside
the project's folder. ``signoff lock`` in the project's checkout of the same
commit passed.

================================  ==================================================
Figure                            release-1
================================  ==================================================
setup slack                       +0.204 ns, worst of every mode and corner
hold slack                        +0.090 ns
clock latency, skew, port skew    2.21 ns, 0.432 ns, 0.314 ns at the slow corner
clock slew at registers           82 ps
power at full load                137.6 mW (108.3 mW cells, 29.2 mW macros)
static IR drop at full load       0.82% (9.9 mV), limit 1.6%
placed cells                      119,909 (91,687 logic cells)
wire length                       9.65 m, 955,200 vias
bench, coverage                   11 of 11 runs, 100% of lines and branches
mutants, all and control          93.3% (28 of 30) and 85% (17 of 20)
gate-level bench                  22 of 22 runs on the synthesized and final netlists
DRC, LVS, antennas                clean
================================  ==================================================

``make signoff`` itself ended with an error, because its power target fails
while the one-port ratio is missed. Every other target passed.

Own checks
----------

The project's own checks ran on the final layout and netlist of release-1, and
each was seen failing on its fault case in the same run.

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Result
   * - Standard-cell power, idle
     - under 15% of full load
     - 4.3% (4.644 of 109.263 mW), met
   * - Standard-cell power, one port hitting every cycle
     - under 40% of full load
     - 68.9% (75.237 mW), missed
   * - Flops behind clock gates
     - at least 90%
     - 96.5% (15,104 of 15,648)
   * - Static IR drop at 1.25 times full load, from the five TopMetal1 taps of each rail
     - 2% of 1.2 V on each rail
     - 1.02% (12.23 mV) on VDD, 1.04% (12.51 mV) on VSS
   * - Memory BIST through the TAP on the final netlist
     - all 21 macros pass, result read through the TAP
     - passed, fail map 000000, 21,438 ``clk`` cycles
   * - Scan flush on the final netlist
     - every chain shifts at 25 MHz
     - 8 chains of 1,946 flops, each marker out after exactly its length
   * - Four-state reset on the final netlist
     - no control output unknown after reset
     - 18 control outputs known from the release of their reset
   * - Equivalence of the final netlist with the RTL
     - equivalent
     - equivalent, with ``scan_en`` held at 0
   * - TopMetal2 spacing (TM2.bR)
     - no violation
     - no TopMetal2 shape in the block
   * - Utilization
     - 62% at the start
     - 61.4% at the start, 64.7% after routing
   * - Clock tree, slow corner
     - 
     - ``clk`` 1.896 to 2.304 ns, skew 0.408 ns; ``cfg_clk`` 2.193 to 2.200 ns; ``jtag_tck`` 0.505 to 0.521 ns; macros 0.19 to 0.62 ns ahead of their flops
   * - Hand-off pin check
     - LEF, Liberty and netlist agree
     - 1,086 ports agree in the netlist, the LEF and the three Liberty views

Power at full load is 109.3 mW of standard cells and 30.8 mW of macros at the
typical corner (140.1 mW). Sign-off's own power figure, from its own activity window, is 137.6 mW (108.3 mW of cells and 29.2 mW of macros). Every SRAM cell has slow, typical
and fast Liberty views, so no power figure rests on a typical-only model.

Hand-off views
--------------

``make handoff`` rebuilds the views from the routed layout that ``make final``
leaves in the build folder, and never starts a flow stage. From a clean
checkout, ``make handoff`` runs the flow first. The views are written to
``build/asyut_l2/base/handoff/`` and are not committed.

==========================================  ====================================================
View                                        Contents
==========================================  ====================================================
asyut_l2.gds                                routed layout with the SRAM layouts merged
asyut_l2.lef                                abstract: pins, obstructions by layer, supply pins on TopMetal1
asyut_l2.v, asyut_l2.pg.v                   netlist without and with supplies
asyut_l2_{slow,typ,fast}_*.lib              interface timing model of each corner
asyut_l2_{slow,typ,fast}_*.spef             parasitics of each corner
asyut_l2_{func,shift,mbist}.sdc             constraints of each mode
==========================================  ====================================================

Each corner's Liberty and SPEF are written in a session with that corner alone
loaded. How the chip uses them is given in the integration notes.

Pending rows
------------

``signoff/pending`` holds one row, which is the project's own:

- ``one_port_ratio``: 68.9% of full-load standard-cell power against 40%
  (release-1). With two pipelines the full load carries only twice the
  one-port traffic, so the ratio cannot fall below about 53%, and the victim
  buffer, the memory interface and the miss engines still run on clocks that
  any bank's traffic opens.

Open
----

- The one-port power ratio, above.
- Global routing leaves 78 tracks over its adjusted capacity on its last
  pass, each such edge with free tracks. Detailed routing ends with no
  violation.
- The bench's weaknesses and the mutants that survive by reasoning, listed in
  tb/README.rst (two of 30 and three of 20 in release-1, all five reasoned
  there, none new).
- The open points of the integration notes: the hand-off models' clock tree
  arcs span the macros as well as the registers and were traced at the slow
  corner only, each tap's current and the drop at the slow corner are not
  measured, and only one order of reset release was simulated.

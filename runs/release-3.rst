release-3: the release run of commit 70c51d6
============================================

Release 1.2 is commit 70c51d6. It adds the derivative, the block built with
four pipelines, beside the base, which stays as released in release 1.1. Run
release-3 is ``make signoff`` started from a clean clone of that commit, with
an empty build folder and the landing check's environment (an empty ``HOME``).
The clone sat beside the project's checkout, so the locked limits were found
and the ``lock`` check compared them for both configurations. It began at
11:57 UTC on 2026-12-26 and ended at 15:47 UTC, 3 hours 50 minutes in all.
``make signoff`` exited with status 2, for one target, the base's
``power-loads`` (below).

A first attempt, started at 11:17 UTC from a clone of the same commit, stopped
at 11:54 UTC when the machine's disk filled. Old run folders and clones held
most of it, and the sign-off run of the base copies the build folder as it
starts. The base's sign-off run stopped at its start with a Python traceback,
and the derivative's ``layout-figures`` and ``gated-share`` failed for want of
space. Its results were discarded. The old folders, the clone and its build
were removed, and release-3 started again from a new clone and an empty build
folder, with about 97 GB free. Its free space never fell below 72 GB.

Layouts
-------

The two layouts were built side by side in 13 minutes (11:57 to 12:10 UTC).
Each came out byte for byte as in the project's own build:

=====================  ====================================  ====================================
File                   Base                                  Derivative
=====================  ====================================  ====================================
synthesized netlist    a8ae43f65b48e02361b3b92e304214bd      f52f23ea7e61ab7e298a03ee8dd471a6
final DEF              c1b09b6ebeacc2b5070a539f78ac50eb      ed01f8b48e203ceff04cbf8f70f4dad8
final netlist          33d20a7394556309ddd22996f9651166      803571eb0c8cabf6f682862489d0e7c0
same as                release-2 (release 1.1)               quad-route-1 and quad-route-2
=====================  ====================================  ====================================

The base's synthesized netlist, final DEF and final netlist are those of
release-2, as the release asks, and its own checks and sign-off run below give
release 1.1's figures again.

Own checks
----------

Each configuration's own checks ran on its final layout and netlist, four lanes
side by side, with every fault case in the same run. The base's took 17 minutes
and the derivative's 22, one after the other.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Check
     - Base
     - Derivative
   * - routed timing, worst of every mode (``make routed-checks``)
     - setup +0.172 ns (slow), hold +0.068 ns (``shift``, fast), +0.092 ns in ``func``
     - setup +0.255 ns (slow), hold +0.069 ns (``shift``, fast), +0.091 ns in ``func``
   * - equivalence of the final netlist with the RTL
     - equivalent, with ``scan_en`` held at 0
     - equivalent, with ``scan_en`` held at 0
   * - scan flush (``make scan-flush``)
     - 8 chains of 1,947 or 1,948 flops, 2,044 shift cycles
     - 8 chains of 2,728 or 2,729 flops, 2,825 shift cycles
   * - four-state reset (``make reset-xcheck``)
     - 18 control outputs known for 600 cycles, IDCODE 1a572001
     - the same
   * - memory BIST through the TAP (``make bist-netlist``)
     - all 21 macros pass, fail map 000000
     - all 21 macros pass, fail map 000000, 21,438 ``clk`` cycles from the request to the result
   * - power at three loads (``make power-loads``), standard cells
     - full load 66.951 mW, idle 7.3% met, one port 54.0% missed (target under 40%)
     - full load 90.750 mW, idle 5.8% met, one port 38.8% met
   * - static IR drop at 1.25 times full load (``make ir-drop``)
     - 9.31 mV (0.78%) on VDD, 7.48 mV (0.62%) on VSS, limit 2%
     - 11.43 mV (0.95%) on VDD, 10.68 mV (0.89%) on VSS, limit 2%
   * - flops behind clock gates (``make gated-share``)
     - 15,114 of 15,658 (96.5%), at least 90%
     - 21,353 of 21,907 (97.5%), at least 90%
   * - layout figures (``make layout-figures``)
     - core 5.810 mm2, 61.3% at the start, 64.7% after routing
     - core 6.964 mm2, 62.0% at the start, 66.1% after routing
   * - ``clk`` insertion delay and skew, slow corner
     - mean 2.100 ns, skew 0.426 ns
     - mean 2.488 ns, skew 0.339 ns
   * - ``clk`` insertion delay and skew, fast corner
     - mean 0.968 ns, skew 0.175 ns
     - mean 1.166 ns, skew 0.218 ns
   * - macro clock pins against their flops, slow corner
     - 0.151 to 0.493 ns earlier
     - 0.172 to 0.599 ns earlier
   * - TopMetal2 spacing, TM2.bR (``make tm2-spacing``)
     - no TopMetal2 shape, no violation
     - no TopMetal2 shape, no violation
   * - hand-off views and pin check
     - 13 views, 1,086 ports agree in the netlist, the LEF and the three Liberty views
     - 13 views, 1,086 ports agree

Every fault case was caught, in both configurations: the broken scan chain, the
reset left off ``ckpt_lost``, the stuck code-macro read bit, the 30% idle
target, the unknown unit and cut power report, the missing VDD tap and VSS
figure, the victim buffer's moved clock pin, the ungated pipeline 0 (73.7% in
the base, 82.2% in the derivative), the TopMetal2 pair 4 um apart and the LEF
without ``jtag_tdo``.

Every figure of the base equals release-2's, and every figure of the
derivative equals quad-measure-1's (run record quad-1), as the byte-identical
layouts lead one to expect. ``make signoff``'s own checks failed on one target,
the base's ``power-loads``, which fails while its one-port ratio misses 40%.

Sign-off of the base
--------------------

The base's sign-off run (``signoff run signoff/asyut_l2.toml -j 8``, 12:49 to
13:42 UTC, 53 minutes, at most 34.7 GB of memory on the machine) ended SIGNOFF
PASS, with ``lock`` compared::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 299 s
   PASS  gatesim      22 of 22 items passed, 1382 s
   PASS  slack        60 of 60 items passed, 1457 s
   PASS  ir           2 of 2 items passed, 2347 s
   PASS  drc          3 of 3 items passed, 2712 s
   PASS  lvs          12 of 12 items passed, 3170 s
   PASS  mutants      2 of 2 items passed, 3177 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS asyut_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals release-2's: setup +0.194 ns, hold +0.088 ns, 97.1 mW
(67.8 mW of cells, 29.2 mW of macros), drop 7.32 mV (0.61%), 120,882 placed
cells, 9.60 m of wire and 967,673 vias. The mutant check caught 27 of 30 and
17 of 20 with the clock-gating and engine testbenches (90% and 85%), 26 and 16
by the main bench alone, against bars of 26 and 14. Its worst paths are
release-2's, given in runs/release-2.rst, section Worst paths: a 512x64 read
into a capture flop of pipeline 1 at +0.194 ns in ``func`` and ``mbist``, the
scan link from an LRU flop of pipeline 0 into pipeline 1's miss engine at
+0.088 ns in all three modes, and ``rst_n`` under its 8 ns bound at +1.447 ns
in ``shift``.

Sign-off of the derivative
--------------------------

The derivative's sign-off run (``signoff run signoff/asyut_l2_quad.toml -j 4``,
13:42 to 15:46 UTC, 2 hours 5 minutes, at most 35.1 GB on the machine) ended
SIGNOFF PASS, with ``lock`` compared against the derivative's own locked limits
file. It is the derivative's first whole run with the engine testbench::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 1246 s
   PASS  coverage     8 of 8 items passed, 1882 s
   PASS  drc          3 of 3 items passed, 3941 s
   PASS  slack        60 of 60 items passed, 4747 s
   PASS  ir           2 of 2 items passed, 5271 s
   PASS  lvs          12 of 12 items passed, 5412 s
   PASS  mutants      2 of 2 items passed, 7450 s
           note: all: 73.3% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS asyut_l2_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults

``record`` found every main figure within 2% of the derivative's rows in
runs/signoff.csv, which quad-signoff-1 wrote, so the file was not written
again.

=============================  ==================================  ==================================
Figure                         Base (release-3)                    Derivative (release-3)
=============================  ==================================  ==================================
setup slack                    +0.194 ns                           +0.310 ns
hold slack                     +0.088 ns                           +0.085 ns
clock latency, skew            2.22 ns, 0.458 ns                   2.77 ns, 0.384 ns
port skew, clock slew          0.302 ns, 65 ps                     0.242 ns, 113 ps
power at full load             97.1 mW (29.2 mW macros)            134.5 mW (42.8 mW macros)
static IR drop                 7.32 mV (0.61%)                     8.90 mV (0.74%)
placed cells                   120,882 (90,981 logic cells)        174,613 (131,371 logic cells)
registers                      15,658                              21,907
die                            5,918,500 um2                       7,081,984 um2
utilization after routing      64.7%                               66.1%
wire length                    9.60 m, 967,673 vias                12.96 m, 1,356,410 vias
peak hits per 1000 cycles      2000 (goal 1950)                    4000 (goal 3900)
hit latency                    7 cycles                            7 cycles
mutants, all and control       90% and 85%                         86.7% and 85%
the same, main bench alone     86.7% and 80%                       73.3% and 65%
=============================  ==================================  ==================================

The derivative has no die-area goal in its locked limits yet. Its die, fixed at
its first placement and held by the floorplan check, is 3357.6 um by
2109.24 um, 7,081,984 um2 by sign-off's ``die_area_um2``.

The mutant check passes with both extra testbenches: 26 of 30 and 17 of 20
against bars of 26 and 14. By the main bench alone, which is what the release
bars judge, it catches 22 of 30 and 13 of 20, under both bars, so the
derivative's ``--release`` run will fail on that check while the main bench
stays locked.

Worst paths
-----------

For each mode, the worst setup path at the slow corner and the worst hold path
at the fast corner, from the timing reports of each sign-off run
(``build/signoff/NAME/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode and check
     - Base
     - Derivative
   * - ``func`` setup
     - +0.194 ns, 512x64 read of pipeline 1's bank 0, way 1, into ``data_capture[100]``
     - +0.310 ns, ``active`` of pipeline 3's miss engine into ``request[317]`` of its miss queue
   * - ``mbist`` setup
     - the same path
     - the same path
   * - ``shift`` setup
     - +1.447 ns, ``rst_n`` under its 8 ns bound into a line-state flop of pipeline 0
     - +0.854 ns, ``rst_n`` under its 8 ns bound into the BIST's ``dirty_seen``
   * - ``func`` hold
     - +0.088 ns, scan link from ``group_lru[4][3]`` of pipeline 0 into ``view[32]`` of pipeline 1's engine
     - +0.085 ns, ``jtag_tdi`` into the TAP's ``instruction_shift[3]``
   * - ``mbist`` and ``shift`` hold
     - the same path
     - the same path

The base's paths are release-2's, detailed in runs/release-2.rst, section
Worst paths. The derivative's setup path starts at the engine's ``active``
flop behind pipeline 3's engine gate and ends at a miss-queue flop behind its
queue gate::

   Startpoint: g_pipe[3].u_pipe.u_miss_engine.active$_DFF_PP0_
   Endpoint:   g_pipe[3].u_pipe.u_miss_queue.request[317]$_DFFE_PP_
        1.9686 ^ g_pipe[3].u_pipe.u_engine_gate.u_cell/GCLK
        2.7424 ^ g_pipe[3].u_pipe.u_miss_engine.active$_DFF_PP0_/CLK
        9.7305   data arrival time
        9.8703 ^ g_pipe[3].u_pipe.u_queue_gate.u_cell/GCLK
       10.4595 ^ g_pipe[3].u_pipe.u_miss_queue.request[317]$_DFFE_PP_/CLK
       -0.2500   clock uncertainty, -0.3290 library setup time
        0.3100   slack (MET)

Its hold path is the TAP's serial input, which the port budget times from the
mean clock arrival at the block's registers::

   Startpoint: jtag_tdi (input port clocked by jtag_tck)
   Endpoint:   u_tap.instruction_shift[3]$_DFFE_PP0P_
        0.2093 v input external delay
        0.3470   data arrival time
        0.2337 ^ u_tap.instruction_shift[3]$_DFFE_PP0P_/CLK
        0.0500   clock uncertainty, -0.0212 library hold time
        0.0845   slack (MET)

Release bars
------------

The base's release run, release-bars-3, started on the same build as soon as
``make signoff`` had ended (``signoff run signoff/asyut_l2.toml --release -j 8
--out build/signoff/release-bars``, 15:48 to 16:50 UTC, 62 minutes)::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 3038 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 3505 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS asyut_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

It refused nothing, and its report is marked as a release. It judged the
mutants by the main bench alone, 26 of 30 (86.7%) and 16 of 20 (80%), against
bars of 26 and 14. Its eight survivors, 0, 15, 20 and 25 of all and 93, 94,
103 and 107 of the control set, are those of release-bars-2, each reasoned in
tb/README.rst.

The derivative's release run did not fit in the session after ``make
signoff``, which ended at 15:47 UTC: its sign-off run took 2 hours 5 minutes
and held up to 35 GB, so it could not run beside the base's. It is to run on
the same build, which is kept, and by the figures above it will fail on the
mutant check by the main bench alone, 22 of 30 and 13 of 20 against 26 and 14.

Open
----

- The base's one-port ratio, 54.0% against 40% (``one_port_ratio`` in
  signoff/pending).
- The derivative's release bars: by the main bench alone its mutant check
  catches 22 of 30 and 13 of 20, under the bars of 26 and 14
  (``quad_release_mutants`` in signoff/pending).
- The locked bench's ``reset`` run fails on the derivative in the four-state
  simulator, a counter read in the bench that races the drain after a commit
  (``quad_bench_reset``, tb/README.rst). The sign-off command's bench check,
  in Verilator, passes it.
- The kit's extra DRC rules on the derivative's GDS, not run yet. The release
  GDS is ``build/asyut_l2/quad/flow/results/ihp-sg13g2/asyut_l2/base/6_final.gds``
  of the release build (MD5 001bccfbf77c0fcea9f15e3deb026b67). GDS library
  and cell headers hold their time of writing, so the MD5 differs from build
  to build while the DEF does not: against the project's own build of the same
  DEF, the two files have the same size and differ in 2,034 bytes, all within
  the first 1.85 MB of the 251.6 MB.
- The global router's last pass leaves 49 tracks over its adjusted capacity on
  the base and 235 on the derivative, each edge with free tracks.

signoff-9: both configurations after the checkpoint and BIST mends
===================================================================

Two RTL faults were mended in both configurations, each found by reasoning
about the interface specification and then shown by a testbench run:

- A commit whose ``ckpt_req`` was first sampled at or after the edge that
  first sampled ``ckpt_error`` completed over an uncorrectable error on
  Speculative data. The controller had looked at the pipelines' one-cycle
  error report only at the commit's first edge and in its drain, and that
  report comes one edge before ``ckpt_error``. It now holds the condition
  until a rollback is applied, as ``ckpt_error`` is held (commit d69a12c).
- ``rst_n`` alone replaced the BIST result held in the TAP after an odd
  number of results since the last ``rst_n``, because the engine's done
  toggle returns to 0 and the TAP took the change as a finished run with the
  cleared status. A first mend, which took a change only while a request was
  high, made the main bench's ``+test=bist`` time out in both configurations
  (run bench-base-1): that run resets the TAP in mid-run and reads the run's
  result without a new request. The TAP now takes a change without a request
  as a result only when the status reports an outcome (passed, refused or a
  fail), which ``rst_n`` clears with the toggle (commit b1b9ac0). The main
  bench then passed 16 of 16 on both configurations (bench-base-2,
  bench-quad-1, sign-off's lock, design and bench checks).

The engine testbench gained four runs for these faults. Each failed on the RTL
before the mends and passes after them, in Verilator with 2 and 4 pipelines
(tests/engine/README.rst, section Commit over an error and BIST result across
a core reset). Its ``committed_refill`` run had expected a commit over a
Speculative victim's double error to complete, failed on the mended RTL at
cycle 219, and now expects the specified failed commit. The interface
constraints' reset comment and the status crossing's reason in the sign-off
configuration were corrected with the RTL.

Both layouts were then built again from the same scripts and settings, side by
side in the project's build folder, on 2026-12-27 from 01:18 to 01:25 UTC.
Neither flow needed a change, and no ECO script or patch is left from an
earlier layout: the routed stage's repair (flow/hooks/post_route.tcl) is a
scripted stage that finds its work on each run.

Own checks
----------

Each configuration's own checks (``make own-checks``) ran on its final layout,
the two configurations side by side, from 01:26 to 01:42 UTC.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Check
     - Base
     - Derivative
   * - routed timing, worst of every mode (``make routed-checks``)
     - setup +0.155 ns (slow), hold +0.083 ns (``shift``, fast), +0.095 ns in ``func``
     - setup +0.154 ns (slow), hold +0.047 ns (``shift``, fast), +0.099 ns in ``func``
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
     - all 21 macros pass, MBIST register 000000c, 21,438 ``clk`` cycles from the request to the result
     - the same
   * - power at three loads (``make power-loads``), standard cells
     - full load 67.778 mW, idle 7.6% met, one port 54.3% missed (target under 40%)
     - full load 91.124 mW, idle 5.5% met, one port 38.4% met
   * - static IR drop at 1.25 times full load (``make ir-drop``)
     - 9.15 mV (0.763%) on VDD, 7.53 mV (0.627%) on VSS, limit 2%
     - 9.18 mV (0.765%) on VDD, 8.63 mV (0.719%) on VSS, limit 2%
   * - flops behind clock gates (``make gated-share``)
     - 15,114 of 15,659 (96.5%), at least 90%
     - 21,353 of 21,908 (97.5%), at least 90%
   * - layout figures (``make layout-figures``)
     - core 5.810 mm2, 61.4% at the start, 64.7% after routing
     - core 6.964 mm2, 62.0% at the start, 66.2% after routing
   * - ``clk`` insertion delay and skew, slow corner
     - mean 2.189 ns, skew 0.356 ns
     - mean 2.250 ns, skew 0.446 ns
   * - ``clk`` insertion delay and skew, fast corner
     - mean 1.014 ns, skew 0.195 ns
     - mean 1.041 ns, skew 0.215 ns
   * - macro clock pins against their flops, slow corner
     - 0.202 to 0.449 ns earlier
     - 0.060 to 0.492 ns earlier
   * - TopMetal2 spacing, TM2.bR (``make tm2-spacing``)
     - no TopMetal2 shape, no violation
     - no TopMetal2 shape, no violation
   * - hand-off views and pin check
     - 1,086 ports agree in the netlist, the LEF and the three Liberty views
     - the same

Every fault case was caught in both configurations. On the base, the scan
flush's fault case first reported "not the expected failure": the tied scan
input now sits in chain 4, and the case had expected chain 3 by name. The
trace had found that chain broken and the shift had failed 1 of 8 chains, so
the case now expects exactly one broken chain, whichever holds the flop
(commit 31d0a0f), and passes on both (chain 4 on the base, chain 3 on the
derivative). Its condition was seen failing on a copy of the trace with a
second chain marked broken.

The base's ``power-loads`` fails as before, on its one-port ratio.

Sign-off of the base
--------------------

The base's sign-off run (``signoff run signoff/asyut_l2.toml -j 8 --record``,
02:24 to 02:56 UTC, 32 minutes, at most 31.3 GB in use on the machine, with
``make ci-flow`` and the four-state bench running beside it) ended SIGNOFF
PASS, with ``lock`` compared. ``--record`` wrote its 22 main figures to
runs/signoff.csv instead of comparing them, so ``record`` was not applicable::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 144 s
   PASS  coverage     8 of 8 items passed, 230 s
   PASS  crossings    12 of 12 items passed, 243 s
   PASS  slack        60 of 60 items passed, 730 s
   PASS  gatesim      22 of 22 items passed, 1265 s
   PASS  ir           2 of 2 items passed, 1504 s
   PASS  drc          3 of 3 items passed, 1679 s
   PASS  mutants      2 of 2 items passed, 1890 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  lvs          12 of 12 items passed, 1968 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS asyut_l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 27 of 30 and 17 of 20 with the clock-gating and
engine testbenches, 26 and 16 by the main bench alone, the counts of release-3.
Its survivors are mutants 15, 20 and 25 of all and 93, 103 and 107 of the
control set, each a place that the main bench's notes reason about
(tb/README.rst).

Antenna reading on the derivative
---------------------------------

The derivative's first sign-off run (03:04 to 03:13 UTC) failed its antenna
check and was stopped there::

   FAIL  antenna      0 of 1 items passed, 378 s
           fail nets: 1 nets break an antenna rule: net89498 on Metal2 at g_pipe[2].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro/A_BIST_ADDR[2] (ratio 236.99, at most 200.00)

The net runs from a slew buffer to that BIST address pin and a second buffer.
The router's own check of the flow's database passed it, and a dump of the
net's wires from the flow's database and from the one that sign-off builds
from the DEF gave the same segments. A routed ECO was tried first (commit
eedacc9): the post-route hook reads a list of macro pins for each
configuration, gives each listed pin's net a diode, created at the pin and
legalized with every other cell held, and routes it with the antenna repair.
The diode landed 42.2 um from the pin, no other cell moved, and detailed
routing ended clean. The second sign-off run, on that layout (03:30 to
03:47 UTC), read the same net at the same ratio, 236.99, and was stopped.

The two checks differ in where they count the pin's gate. The kit's LEF of
the 512x64 macro gives the pin's gate area on Metal3 and its own Metal2
inside the macro apart::

   PIN A_BIST_ADDR[2]
     ANTENNAPARTIALMETALAREA 10.6327 LAYER Metal2 ;
     ANTENNAGATEAREA 0.20085 LAYER Metal3 ;

The router's check starts the pin's ratio at Metal3 (5.36 cumulative on this
net), where the gate is reached. Sign-off's check counts the gate from Metal2,
so its Metal2 ratio takes the pin's 10.63 um2 inside the macro and the short
Metal2 run outside it, which together come to 237 times the gate area. The
diode joins the net on Metal3 (sign-off's Metal3 allowance rose to 96,852 with
it), so it could not change that reading. The same pin model may be behind
the post-route hook's older note that sign-off reads some nets into macro pins
over the limit that the router passes, which was not traced further.

Since the diode serves no rule that the kit's LEF gives, its list was taken
out of the build (flow/eco/retired_antenna_pins_quad.txt, which ran at commit
eedacc9; the hook stays and acts on a list named for a configuration). The
derivative's layout was built again from 03:47 to 03:51 UTC and came out byte
for byte as the first (final DEF 288fe466882ecc557b247bedbbe47ec5, netlist
defaa4a3c2889bad74f6afa37d14d45d), so the own checks above are those of the
final layout. They were run again on it beside the last sign-off run, from
03:52 to 04:09 UTC, and gave the same figures, with every fault case caught. The base never listed a pin, and its rebuilt DEF
and netlist are byte for byte those above. The item stays open in
signoff/pending as ``asyut_l2_quad:antenna``, a 'tool:' row, and the router's
own check in ``make routed-checks`` stands in: no net or pin violation on
either configuration. With the hook's comment as committed in a0f8542, both
layouts were routed once more (04:45 and 05:28 UTC) and came out byte for
byte the same.

Sign-off of the derivative
--------------------------

The derivative's sign-off run on the final layout (``signoff run
signoff/asyut_l2_quad.toml -j 4 --record``, 03:52 to 05:25 UTC, 1 hour 33
minutes, at most 37.2 GB in use on the machine, with its own checks beside it
for the first 17 minutes) ended SIGNOFF FAIL on the mutant check alone, with
the antenna item open under its 'tool:' row::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 632 s
   OPEN  antenna      0 of 1 items passed, 713 s
   PASS  coverage     8 of 8 items passed, 2326 s
   PASS  lvs          12 of 12 items passed, 2364 s
   PASS  drc          3 of 3 items passed, 3170 s
   PASS  slack        60 of 60 items passed, 3395 s
   PASS  ir           2 of 2 items passed, 3715 s
   FAIL  mutants      1 of 2 items passed, 5289 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: all: 73.3% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL asyut_l2_quad (not signed off): 27 passed; failed: mutants; open: antenna; not applicable: frozen, rebuilt, levels, faults, record

The control set passed at 17 of 20 (85%). Of all modules the check caught 25
of 30, one fewer than in release-3 and one under the bar of 26. The new
survivor is mutant 29, the fill report's ``error_lost`` term for word 3 of a
refill from a Committed victim-buffer entry in pipeline 3's engine, which the
engine testbench's ``committed_refill`` caught before the mend. That run
reached the term by committing over a Speculative victim's double error, which
the mended controller now fails as the interface specification requires. By
the reasoning in tests/engine/README.rst, which is not a proof, a Committed
entry can now hold a word with a double error only after ``ckpt_lost`` has
risen, and ``ckpt_lost`` holds until ``rst_n``, which empties the buffer, so no
port shows the term. The other survivors (4, 16, 22 and 30 of all, 98, 99
and 100 of the control set) are those of release-3, reasoned about in the same
notes. The shortfall is listed in signoff/pending as
``asyut_l2_quad:mutants:all``, so the landing check's function run of the
derivative does not fail on it, and the derivative stays unsigned until the
check passes.

Figures
-------

=============================  ==================================  ==================================
Figure                         Base (signoff-9)                    Derivative (signoff-9)
=============================  ==================================  ==================================
setup slack                    +0.152 ns                           +0.193 ns
hold slack                     +0.065 ns                           +0.074 ns
clock latency, skew            2.27 ns, 0.390 ns                   2.45 ns, 0.486 ns
port skew, clock slew          0.286 ns, 115 ps                    0.284 ns, 54 ps
power at full load             97.8 mW (29.2 mW macros)            135.0 mW (42.8 mW macros)
static IR drop                 7.19 mV (0.60%)                     7.19 mV (0.60%)
placed cells                   120,170 (91,037 logic cells)        174,971 (131,049 logic cells)
registers                      15,659                              21,908
synthesized cells              98,659                              142,012
utilization after routing      64.7%                               66.2%
wire length                    9.80 m, 955,663 vias                12.66 m, 1,389,851 vias
global-route overflow          203 tracks                          70 tracks
peak hits per 1000 cycles      2000 (goal 1950)                    4000 (goal 3900)
hit latency                    7 cycles                            7 cycles
mutants, all and control       90% and 85%                         83.3% and 85%
the same, main bench alone     86.7% and 80%                       73.3% and 65%
=============================  ==================================  ==================================

Against release-3, the base's setup slack fell from +0.194 to +0.152 ns and
its hold slack from +0.088 to +0.065 ns, and the derivative's from +0.310 to
+0.193 ns and +0.085 to +0.074 ns. The base's global-route overflow rose from
49 to 203 tracks and the derivative's fell from 235 to 70, each edge with free
tracks, and detailed routing ended clean on both.

Worst paths
-----------

For each mode, the worst setup path at the slow corner and the worst hold path
at the fast corner, from ``build/signoff/NAME/timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Mode and check
     - Base
     - Derivative
   * - ``func`` and ``mbist`` setup
     - +0.152 ns, 512x64 read of pipeline 1's bank 0, way 0 into ``data_capture[45]``
     - +0.193 ns, ``request[99]`` of pipeline 1's engine into ``active`` of pipeline 2's engine
   * - ``shift`` setup
     - +0.703 ns, ``rst_n`` under its 8 ns bound into ``log_addr[29]`` of the control registers
     - +1.166 ns, ``rst_n`` under its 8 ns bound into ``slot_valid[2]`` of port 3
   * - ``func`` and ``mbist`` hold
     - +0.065 ns, the BIST's ``command_address[1]`` into pipeline 1's bank 0 tag macro
     - +0.087 ns, ``entry_addr[32]`` of port 3 into ``blocked[95]`` of pipeline 2's miss queue
   * - ``shift`` hold
     - the same path as ``func``
     - +0.074 ns, scan link from ``inject_value[6]`` into ``events[25]`` of pipeline 0

Landing rehearsal
-----------------

The landing check (.ci/run) ran from a clean clone of commit aa4a5c9 with an
empty ``HOME``, from 05:27 to 05:44 UTC (1,033 s), and ended with exit 0:
both configurations' function checks ended SIGNOFF PARTIAL (the derivative's
with its mutant item open under its row), and the flows, equivalence, early
sign-off, netlist simulations and their fault cases passed. Its flows rebuilt
both final DEFs byte for byte (3dc8bea39689c24307c40e5b6798204e and
288fe466882ecc557b247bedbbe47ec5). A first attempt beside the derivative's
sign-off run, at 04:15, was stopped at 04:18 by a memory guard when less than
5 GB was left, and gave nothing.

Open
----

- The derivative's mutant check, 25 of 30 against 26 (``asyut_l2_quad:mutants:all``).
- Sign-off's antenna reading of the derivative's BIST address pin
  (``asyut_l2_quad:antenna``, a 'tool:' row).
- The base's one-port ratio, 54.3% against 40% (``one_port_ratio``).
- The kit's extra DRC rules were not run on either GDS of this run, the
  router's own drop reading was not taken again, and neither configuration's
  ``--release`` run was made.
- The four new engine runs ran in Verilator only.

signoff-10: the derivative's antenna reading and mutant shortfall
==================================================================

Run signoff-9 left the derivative unsigned on two items: the sign-off mutant
check caught 25 of its 30 mutants against a bar of 26, and the antenna check
read one net into a BIST address pin of a data macro at a Metal2 ratio of
236.99 against 200, which the router's own check passed. Both were answered
in this run, and both configurations were laid out again and signed off.

Mutant 4
--------

Of the derivative's survivors, mutant 4 (pipeline 3's injection flag cleared
while INJECT is armed, instead of while it is not) was the only one that a
port can show. The flag then clears one edge early after a flip, which
changes nothing, except when armed falls at the very edge of the flip. The
flag then stays set, and the next arming opens pipeline 3's injection one edge
late. The interface specification fixes no edge at which an arming takes
effect, but injection is one-shot, so the word that an arming flips can't
depend on how the arming before it ended.

The engine testbench's new run ``inject_rearm`` (commit 2726a33) uses that
rule. In each bank, a prelude lets a store into the target meet a control
write that disarms INJECT, at twelve offsets, and INJECT is then armed again
against a stream of 16 stores accepted one per edge, at four offsets. The
stream's flipped word must be the same after every prelude as after none. On
scratch copies of the RTL with the flag's clear condition inverted, the run
failed in every pipeline of both configurations, always at the prelude offset
whose disarm meets the flip, for example::

   ERROR 190244000 cycle 23780: arming after a prelude at offset 5, bank 3, stream delay 0: word 9 of the stream flipped, word 8 after no prelude

It passes on the RTL with two and four pipelines, in 0.6 to 0.8 s. Its
weaknesses are listed in tests/engine/README.rst: the offsets suit this RTL's
latencies, and the run reads the one-shot rule as fixing the flipped word by
the arming alone.

Antenna reading
---------------

The kit's SRAM LEFs give the gate area of some Metal2 inputs on Metal3 alone,
such as the BIST address pin that sign-off read::

   PIN A_BIST_ADDR[2]
     ANTENNAPARTIALMETALAREA 10.6327 LAYER Metal2 ;
     ANTENNAGATEAREA 0.20085 LAYER Metal3 ;

The router's check counts such a gate from Metal3 on, and sign-off's from
Metal2 on, so a Metal2 wire into the pin is judged by sign-off alone. In
signoff 1.6d the sign-off command read the signoff-9 layout as before (177 s,
``--only antenna``), so the item was not a fault of the command that a new
version had mended. Instead of keeping it as a 'tool:' row, the layout now
reads copies of the three SRAM LEFs (commit 76b8512, flow/macro_lef.py) in
which a pin whose gate area is given on Metal3 alone has it on every layer:
address and BIST address bits 2, 3 and 8 of the 512-word macros, and bits 2
and 3 of the 64-word macro. The router's antenna repair then protects those
pins by either count. Its check of the signoff-9 layouts with these copies
found net89498 of the derivative at 290.26 (it also counts the pin's own
Metal2 inside the macro) and one net of the base, into a code macro's
``A_BIST_ADDR[8]``, at 214.96 on Metal3, which OpenROAD's check with the
kit's LEFs, as sign-off runs it, read at 156.15.

A first copy took the Metal3 layer off every gate area. Pins that give a gate
area on both Metal2 and Metal3, such as ``A_BIST_EN``, then seemed to count
the macro's 382 um2 of inner Metal3 against the 1.43 um2 Metal2 gate (from
the figures, not traced in the checker), and the
router's check of the new layouts found 1 net of the base and 6 of the
derivative over the limit that no repair could mend, at ratios of about 271.
Sign-off's check passed both of those layouts. The copy now changes only pins
with a single gate area, on Metal3, and refuses a LEF whose pins it can't all
read (seen failing on a copy with one pin's END line changed).

Both layouts were built again from the same scripts, side by side, from
06:30 to 06:39 UTC. Synthesis ran again, since its database holds the LEFs.
The router's repair after detailed routing, with its 20% margin, placed 335
jumpers over 325 nets on the base and 360 over 350 on the derivative, against
333 over 323 and 357 over 348 in signoff-9, and the same three and one diodes
(57 and 9 antenna diodes in all). The copies therefore changed the wiring of a
few nets only. The router's final check found no net or pin violation on
either configuration. Detailed routing ended with no violation on both.

Own checks
----------

Each configuration's own checks (``make own-checks``) ran on its final layout,
the derivative's from 06:40 to 06:57 UTC and the base's from 06:57 to 07:10,
beside the derivative's sign-off run. Every check passed but the base's
``power-loads``, which fails as before on its one-port ratio, and every fault
case was caught in both configurations.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Check
     - Base
     - Derivative
   * - routed timing, worst of every mode (``make routed-checks``)
     - setup +0.155 ns (slow), hold +0.095 ns (``func``, fast), +0.100 ns in ``shift``
     - setup +0.154 ns (slow), hold +0.047 ns (``shift``, fast), +0.099 ns in ``func``
   * - router's antenna check of the final database
     - no net or pin violation
     - no net or pin violation
   * - equivalence of the final netlist with the RTL
     - equivalent, with ``scan_en`` held at 0
     - equivalent, with ``scan_en`` held at 0
   * - scan flush, four-state reset, BIST through the TAP
     - 8 chains of 1,947 or 1,948 flops; 18 control outputs known for 600 cycles; 21 macros pass, MBIST 000000c
     - 8 chains of 2,728 or 2,729 flops; the same; the same
   * - power at three loads, standard cells
     - full load 67.779 mW, idle 7.6% met, one port 54.3% missed (target under 40%)
     - full load 91.124 mW, idle 5.5% met, one port 38.4% met
   * - static IR drop at 1.25 times full load
     - 9.15 mV (0.763%) on VDD, 7.53 mV (0.627%) on VSS, limit 2%
     - 9.18 mV (0.765%) on VDD, 8.63 mV (0.719%) on VSS, limit 2%
   * - flops behind clock gates
     - 15,114 of 15,659 (96.5%)
     - 21,353 of 21,908 (97.5%)
   * - layout figures
     - core 5.810 mm2, 61.4% at the start, 64.7% after routing
     - core 6.964 mm2, 62.0% at the start, 66.2% after routing
   * - ``clk`` insertion delay and skew, slow and fast corners
     - mean 2.189 ns, skew 0.356 ns; mean 1.014 ns, skew 0.197 ns
     - mean 2.250 ns, skew 0.446 ns; mean 1.041 ns, skew 0.215 ns
   * - TopMetal2 spacing, hand-off views
     - no TopMetal2 shape; 1,086 ports agree in the netlist, the LEF and the three Liberty views
     - the same

Against signoff-9, only the base's routed hold (+0.083 ns in ``shift``
before), its full-load power (67.778 mW) and its fast-corner skew (0.195 ns)
moved, and the derivative's figures repeat signoff-9's.

Sign-off of the derivative
--------------------------

The derivative's sign-off run on the final layout (``signoff run
signoff/asyut_l2_quad.toml -j 4 --record``, 06:39 to 08:08 UTC, 1 hour 28
minutes, at most 37.6 GB in use on the machine, with both configurations' own
checks beside it for the first 31 minutes) ended SIGNOFF PASS, with ``lock``
compared. The rows ``asyut_l2_quad:antenna`` and ``asyut_l2_quad:mutants:all``
had been taken out of signoff/pending before it started::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 778 s
   PASS  antenna      1 of 1 items passed, 1053 s
   PASS  coverage     8 of 8 items passed, 1065 s
   PASS  lvs          12 of 12 items passed, 2086 s
   PASS  drc          3 of 3 items passed, 3100 s
   PASS  slack        60 of 60 items passed, 3337 s
   PASS  gatesim      22 of 22 items passed, 3567 s
   PASS  ir           2 of 2 items passed, 3880 s
   PASS  mutants      2 of 2 items passed, 5282 s
           note: all: 73.3% by the design's own bench alone, which is what binds at a release
           note: control: 65.0% by the design's own bench alone, which is what binds at a release
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS asyut_l2_quad: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 26 of 30 (86.7%) and 17 of 20 (85%) with the
clock-gating and engine testbenches. The same mutants were drawn as in
signoff-9, and mutant 4 was caught by ``inject_rearm``. The survivors are
mutants 16, 22, 29 and 30 of all and 98, 99 and 100 of the control set, each
reasoned about in tests/engine/README.rst, which is not a proof. Mutant 29 is
the fill report's ``error_lost`` term for a refill from a Committed
victim-buffer entry, which the checkpoint mend left with no case that a port
shows. By the main bench alone the check stays at 73.3% and 65%, under the
release bars (``quad_release_mutants``). The kit's extra DRC rules were left
out, as the configuration sets them for a design of this size.

Sign-off of the base
--------------------

The base's sign-off run (``signoff run signoff/asyut_l2.toml -j 8 --record``,
08:08 to 08:44 UTC, 35 minutes, at most 28.9 GB in use on the machine) ended
SIGNOFF PASS, with ``lock`` compared::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 171 s
   PASS  antenna      1 of 1 items passed, 226 s
   PASS  slack        60 of 60 items passed, 630 s
   PASS  ir           2 of 2 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 1677 s
   PASS  gatesim      22 of 22 items passed, 1706 s
   PASS  lvs          12 of 12 items passed, 1944 s
   PASS  mutants      2 of 2 items passed, 2122 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS asyut_l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check caught 27 of 30 and 17 of 20, with the same survivors as in
signoff-9 (15, 20 and 25 of all, 93, 103 and 107 of the control set).

Release bars of the base
------------------------

The base's ``--release`` run on the same build (release-bars-4, ``signoff run
signoff/asyut_l2.toml -j 8 --release --out build/signoff-release/asyut_l2``,
09:21 to 09:58 UTC, 37 minutes) ended SIGNOFF PASS with ``lock`` compared and
refused nothing::

   PASS  mutants      2 of 2 items passed, 2072 s
   PASS  lvs          12 of 12 items passed, 2139 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS asyut_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

It judged the mutants by the main bench alone, 26 of 30 and 16 of 20, with the
survivors of release-bars-3 (0, 15, 20 and 25 of all, 93, 94, 103 and 107 of
the control set), and its ``record`` check compared the figures with those
that signoff-10's ``--record`` had written. The kit's extra DRC rules were left
out, as in every release run of a design this size.

Release bars of the derivative
------------------------------

The derivative's ``--release`` run on the same build (release-bars-quad-1,
``signoff run signoff/asyut_l2_quad.toml -j 4 --release --out
build/signoff-release/asyut_l2_quad``, 09:58 to 11:27 UTC, 89 minutes) ended
SIGNOFF FAIL on the mutant check alone, with ``lock`` compared, as the pending
row expects::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  mutants      0 of 2 items passed, 5316 s
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF FAIL asyut_l2_quad (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release bars judge the mutant check by the main bench alone, which caught
22 of 30 and 13 of 20 (73.3% and 65%) against 26 and 14, as in release-3, with
mutant 4 among the survivors, since ``inject_rearm`` is an extra bench. Every
other check passed, and ``record`` compared the figures with signoff-10's.
The main bench is locked, so the derivative can't meet these bars while the
main bench stays as it is (``quad_release_mutants``).

Router's drop reading
---------------------

The final stage's report leaves the router's drop out on a new layout, since
the instance powers that it reads come from the last power measurement, which
was signoff-9's. After the own checks had measured the new netlists, the final
stage of both configurations was run again (run ir-report-3, 09:02 to 09:04
UTC, with its stamp removed). The DEF, netlist, SPEF and database came out byte
for byte the same, and the GDS, which differs from build to build in its cell
timestamps, was put back to the file that sign-off read::

   base        static drop: 553680 instances at 98.59 mW ... Worstcase IR drop: 1.34e-02 V (VDD), 1.13e-02 V (VSS)
   derivative  static drop: 697446 instances at 136.91 mW ... Worstcase IR drop: 1.17e-02 V (VDD), 1.16e-02 V (VSS)

At 1.25 times full load that is 16.8 mV (1.40%) on VDD and 14.1 mV (1.18%) on
VSS for the base, as on release-2's layout (run ir-report-2), and 14.6 mV
(1.22%) and 14.5 mV (1.21%) for the derivative, against 18.7 mV and 18.6 mV on
release-3's layout. The router reads 1.83 and 1.88 times the project's solver
on the base and 1.59 and 1.68 times on the derivative, a gap that is still not
explained.

Figures
-------

=============================  ==================================  ==================================
Figure                         Base (signoff-10)                   Derivative (signoff-10)
=============================  ==================================  ==================================
setup slack                    +0.152 ns                           +0.194 ns
hold slack                     +0.065 ns                           +0.074 ns
clock latency, skew            2.27 ns, 0.390 ns                   2.45 ns, 0.486 ns
port skew, clock slew          0.286 ns, 115 ps                    0.284 ns, 54 ps
power at full load             97.8 mW (29.2 mW macros)            135.0 mW (42.8 mW macros)
static IR drop                 7.19 mV (0.60%)                     7.19 mV (0.60%)
placed cells                   120,172 (91,037 logic cells)        174,971 (131,049 logic cells)
registers                      15,659                              21,908
synthesized cells              98,659                              142,012
utilization after routing      64.7%                               66.2%
wire length                    9.80 m, 955,653 vias                12.66 m, 1,389,881 vias
global-route overflow          244 tracks                          99 tracks
peak hits per 1000 cycles      2000 (goal 1950)                    4000 (goal 3900)
hit latency                    7 cycles                            7 cycles
mutants, all and control       90% and 85%                         86.7% and 85%
the same, main bench alone     86.7% and 80%                       73.3% and 65%
=============================  ==================================  ==================================

Against signoff-9 the timing, power and drop figures repeat to the last digit
shown, but for the derivative's setup slack (+0.192846 to +0.193507 ns in
runs/signoff.csv, which both runs' ``--record`` wrote; the base's moved from
+0.151513 to +0.151738 ns), and the synthesized cell counts are the same. The jumpers moved the global router's last
overflow from 203 to 244 tracks on the base and from 70 to 99 on the
derivative, each edge with free tracks, and detailed routing ended clean on
both. The worst setup and hold paths of every mode run between the same
registers and pins as in signoff-9 (runs/signoff-9.rst, section Worst paths).

Landing rehearsal
-----------------

The landing check (.ci/run) ran from a clean clone of commit 47c20bf with an
empty ``HOME``, from 08:44 to 09:02 UTC (1,074 s), and ended with exit 0. Both
configurations' function checks passed with nothing open, and the flows,
equivalence, early sign-off, netlist simulations and their fault cases passed.
Its flows rebuilt both final DEFs byte for byte
(125500262fea41b5d833529e73832449 and c61bc6c6abb9cf5f895f5c9c6a586dc9).
A second rehearsal, ci-19, from a clean clone of commit 131b8ea, which adds
the four-state engine target to the tools' make include and the documents
above, ran from 09:04 to 09:21 UTC (983 s) with exit 0, and its flows again
rebuilt both final DEFs byte for byte.

Open
----

- The base's one-port ratio, 54.3% against 40% (``one_port_ratio``).
- The derivative's release bars: its ``--release`` run failed on the mutant
  check by the main bench alone (``quad_release_mutants``).
- The kit's extra DRC rules were not run on either GDS of this run.
- The engine runs were not run on a synthesized netlist. In the four-state
  simulator (``make engine-bench``, run engine-4s-1) all eleven pass on the RTL
  with two and four pipelines, and ``inject_rearm`` fails on the copy with
  mutant 4's change.

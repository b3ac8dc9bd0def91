release-1: the release run of commit 6fe3b3d
=============================================

Release 1.0 is commit 6fe3b3d. Run release-1 is ``make signoff`` started from a
clean clone of that commit, with an empty build folder and the landing check's
environment (an empty ``HOME``). It began at 07:15 UTC on 2026-12-25 and ended
at 09:31 UTC, 2 hours 16 minutes in all. ``make signoff`` rebuilds the layout from the RTL, runs the
project's own checks on it, builds the hand-off views and then the sign-off
command's whole run. The sign-off command's ``--release`` run, release-bars-1,
was started on the same build as soon as the layout was finished.

The flow rebuilt the layout of route-14: the router's last reading was the same
(setup +0.157 ns, hold +0.058 ns at its own corner), and so were the wire
length (9.65 m) and the placed cell count.

Sign-off
--------

The sign-off run inside ``make signoff`` and the release run both ended
SIGNOFF PASS. The lines that decide the verdict, from release-1::

   PASS  slack        60 of 60 items passed, 2255 s
   PASS  drc          3 of 3 items passed, 3329 s
   PASS  power        5 of 5 items passed, 3780 s
   PASS  ir           2 of 2 items passed, 4457 s
   PASS  lvs          12 of 12 items passed, 4561 s
   PASS  clocks       30 of 30 items passed, 4664 s
   PASS  gatesim      22 of 22 items passed, 5161 s
   PASS  mutants      2 of 2 items passed, 5623 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS asyut_l2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

and from release-bars-1 (``signoff run signoff/asyut_l2.toml --release -j 4
--out build/signoff/release-bars``, 07:23 to 08:55 UTC)::

   PASS  mutants      2 of 2 items passed, 5516 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   SIGNOFF PASS asyut_l2: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The release run refused nothing. Its report marks the run as a release, and
its figures equal those of release-1. The two runs overlapped for about an
hour, and the machine's free memory fell to 4.5 GB at the worst; no check
failed for it.

==========================  =====================================  ====================
Figure                      release-1                              signoff-5
==========================  =====================================  ====================
setup slack                 +0.204 ns                              +0.204 ns
hold slack                  +0.090 ns                              +0.090 ns
clock latency               2.21 ns at the slow corner             2.21 ns
clock skew, port skew       0.432 ns, 0.314 ns                     0.432 ns, 0.314 ns
clock slew at registers     82 ps                                  82 ps
power at full load          137.6 mW (108.3 cells, 29.2 macros)    137.6 mW
static IR drop              0.82% (9.9 mV), limit 1.6%             0.82%
placed cells                119,909 (91,687 logic cells)           119,909
wire length                 9.65 m, 955,200 vias                   9.65 m, 955,200 vias
mutants, all and control    93.3% and 85%                          90% and 85%
==========================  =====================================  ====================

The mutants check drew the same 30 and 20 mutants as signoff-5. Number 1, the
lost syndrome term of pipeline 1's merged code that survived signoff-5, is now
caught by ``+test=ecc``, whose merge cases sweep every data bit since commit
6fe3b3d. The five others left are those that tb/README.rst reasons to change
nothing at the ports. The ``record`` check found every main figure within 2%
of ``runs/signoff.csv``, which signoff-5 wrote.

The ``lock`` check had nothing to compare in either run, because the clone sat
outside the project's folder, where the locked limits are not found. The
clone's limits file is that of commit 6fe3b3d, and ``signoff lock`` in the
project's own checkout of the same commit passed (0 of 1 locked files missing
or changed).

Own checks
----------

Every own check ran on the final layout and netlist of release-1. Each fault
case passed, so each check was seen failing on its bad input in this run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Fault case
   * - routed timing, every mode and corner (``make routed-checks``)
     - setup +0.157 ns (``func`` and ``mbist``, slow), hold +0.082 ns (``shift``, fast), +0.095 ns in ``func``
     - none
   * - equivalence of the final netlist with the RTL
     - equivalent, with ``scan_en`` held at 0
     - none
   * - scan flush (``make scan-flush``)
     - 8 chains of 1,946 flops each traced and shifted at 40 ns (25 MHz), every marker out after exactly its chain's length, 2,042 shift cycles
     - passed: chain 3 broken near its head fails the trace and the shift
   * - four-state reset (``make reset-xcheck``)
     - 18 control outputs known for 600 cycles after reset, from 34 ns (core), 64 ns (control) and 165.8 ns (TAP); IDCODE 1a572001
     - passed: ``ckpt_lost`` without its reset stays unknown
   * - memory BIST through the TAP (``make bist-netlist``)
     - passed on all 21 macros, fail map 000000, 21,438 ``clk`` cycles from the request to the result read through the TAP, ports closed for 21,170
     - passed: a stuck read bit in the code macros' model fails exactly the eight code macros
   * - power at three loads (``make power-loads``)
     - idle 4.3% met, one port 68.9% missed (target under 40%), see below
     - passed: idle against a 30% target fails; an unknown unit and a cut report fail the breakdown
   * - static IR drop at 1.25 times full load (``make ir-drop``)
     - 12.23 mV (1.02%) on VDD, 12.51 mV (1.04%) on VSS against 2%
     - passed: a missing VDD tap and a missing VSS figure each fail
   * - flops behind clock gates (``make gated-share``)
     - 15,104 of 15,648 (96.5%) against 90%
     - passed: pipeline 0 ungated gives 87.1% and fails
   * - layout figures (``make layout-figures``)
     - see below
     - passed: the victim buffer's macro clock pin moved out of its group fails
   * - TopMetal2 spacing, TM2.bR (``make tm2-spacing``)
     - no TopMetal2 shape in the block, no violation
     - passed: one pair 4 um apart fails, and the allowed pairs pass
   * - hand-off views and pin check (``make handoff``)
     - 13 views written, 1,086 ports agree in the netlist, the LEF and the three Liberty views
     - passed: the LEF without ``jtag_tdo`` fails

``make signoff`` ended with exit status 2, because ``power-loads`` fails on the one-port target, as it
must while that target is missed.

Power
-----

Power is read at the typical corner from the extracted layout, with the
activity of each load's bench run on the final netlist (``make power-loads``).
Every SRAM cell of the block (512x64, 512x16 and 64x64) has slow, typical and
fast Liberty views with power tables, so no figure rests on a typical-only
model. Macro power is the SRAM Liberty's internal power, which nothing here
has set against silicon or the plan's estimate.

::

  load       window us part     internal  switching    leakage      total
  full_load       59.3 cells      74.299     34.940      0.024    109.263
                       macros     30.812      0.000      0.004     30.816
                       all       105.111     34.940      0.029    140.079
  idle            39.9 cells       3.456      1.164      0.024      4.644
                       macros      0.000      0.000      0.004      0.004
                       all         3.456      1.164      0.028      4.648
  one_port        55.8 cells      53.068     22.144      0.024     75.237
                       macros     16.840      0.000      0.004     16.844
                       all        69.908     22.144      0.028     92.081

  idle          4.3% (  3.3%)  target under 15%  met
  one_port     68.9% ( 65.7%)  target under 40%  MISSED

Sign-off's own power check, with its own activity window of the full load,
gave 137.6 mW: 108.3 mW of cells and 29.2 mW of macros, against the 109.3 mW
and 30.8 mW above.

By unit, standard-cell power in mW and each load against the full load::

  unit                 full_load       idle   one_port       idle %   one_port %
  port0                    5.467      0.060      6.039         1.1%       110.5%
  port1                    5.412      0.024      0.031         0.4%         0.6%
  port2                    5.295      0.018      0.021         0.3%         0.4%
  port3                    5.311      0.018      0.028         0.3%         0.5%
  request_xbar             0.794      0.000      0.388         0.0%        48.9%
  response_xbar            2.816      0.001      1.592         0.0%        56.5%
  pipe0                   14.643      0.002     10.109         0.0%        69.0%
  pipe0.line_state         6.878      0.065      4.040         0.9%        58.7%
  pipe0.miss_queue         1.848      0.002      1.121         0.1%        60.7%
  pipe0.miss_engine        6.294      0.002      6.173         0.0%        98.1%
  pipe1                   16.500      0.003     11.225         0.0%        68.0%
  pipe1.line_state         6.667      0.062      3.911         0.9%        58.7%
  pipe1.miss_queue         1.882      0.002      1.259         0.1%        66.9%
  pipe1.miss_engine        5.812      0.002      5.759         0.0%        99.1%
  victim_buffer           10.199      0.002     10.194         0.0%       100.0%
  mem_if                   8.536      0.007      8.541         0.1%       100.1%
  ckpt_ctrl                0.286      0.277      0.282        96.6%        98.6%
  cfg_regs                 2.591      2.621      2.599       101.1%       100.3%
  clock_control            0.207      0.114      0.174        55.0%        84.1%
  tap                      0.127      0.127      0.127       100.0%       100.0%
  mbist                    0.047      0.045      0.046        96.0%        99.5%
  clock tree               1.562      1.192      1.561        76.3%       100.0%
  shared logic             0.094      0.000      0.017         0.3%        18.5%

The one-port load keeps the victim buffer, the memory interface and both miss
engines at their full-load power (34 mW together, 45% of the one-port figure),
because their clocks open on any bank's traffic. This is the cause that the
plan gives for the miss (section Power at partial load), unchanged since
route-12 (68.8%, measure-12). The full report, with every unit by kind, is
``build/measure/power/power_loads.txt`` of the run.

Layout figures
--------------

::

  core area                    5.810 mm2
  starting utilization          61.4 %   cells 1.523 + scan growth 0.227 + macros 1.816 mm2
  final utilization             64.7 %   cells 1.944 + macros 1.816 mm2, fill and decap 1.522 mm2 left out

  Insertion delay and skew over register clock pins, ns
  corner  clock       pins     min    mean     max    skew
  slow    cfg_clk       98   2.193   2.196   2.200   0.007
  slow    clk        15473   1.896   2.010   2.304   0.408
  slow    jtag_tck      77   0.505   0.516   0.521   0.016
  fast    cfg_clk       98   0.948   0.950   0.953   0.004
  fast    clk        15473   0.869   0.925   1.083   0.214
  fast    jtag_tck      77   0.226   0.236   0.240   0.014

  Macro clock pins against the mean of the flops behind the same gate, ns (negative is earlier)
  corner  macros     min    mean     max
  slow        21  -0.622  -0.347  -0.191
  fast        21  -0.305  -0.147  -0.085

The insertion delays are the tree's own, with nominal extraction and without
derates. The static drop's worst points are filler rails in the south-east
corner of the core, about 790 um from the nearest tap.

Hand-off views
--------------

The corner sessions of ``make handoff`` read a worst setup slack of +0.157 ns
at the slow corner (+1.938 ns typical, +2.624 ns fast) and a worst hold slack
of +0.043 ns at the fast corner, without the inputs' driving cells, which the
models leave to the chip. Each view was written in a session with its own
corner alone loaded.

==========================================  ==========
View                                        Size
==========================================  ==========
asyut_l2.gds                                179 MB
asyut_l2.lef                                0.6 MB
asyut_l2.v, asyut_l2.pg.v                   16 MB, 45 MB
asyut_l2_{slow,typ,fast}_*.lib              3.3 MB each
asyut_l2_{slow,typ,fast}_*.spef             243, 237, 228 MB
asyut_l2_{func,shift,mbist}.sdc             0.5 MB each
==========================================  ==========

Open
----

- The one-port ratio, 68.9% against 40% (``one_port_ratio`` in
  signoff/pending).
- The global router's last pass leaves 78 tracks over its adjusted capacity,
  on 78 edges that all have free tracks (``5_1_grt.log``). Detailed routing
  ends with no violation.
- ``lock`` was not compared inside either run (see above).

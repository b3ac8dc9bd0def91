release-2: the release run of commit 3ac3db0
=============================================

Release 1.1 is commit 3ac3db0. Run release-2 is ``make signoff`` started from a
clean clone of that commit, with an empty build folder and the landing check's
environment (an empty ``HOME``). The clone sat beside the project's checkout,
so the locked limits were found and the ``lock`` check compared them. It began
at 17:27 UTC on 2026-12-25 and ended at 19:54 UTC, 2 hours 27 minutes in all.
The sign-off command's ``--release`` run, release-bars-2, was started on the
same build when ``make signoff`` had ended. The two did not overlap this time,
because the extra rules' run (below) took about 15 GB beside them.

The flow rebuilt the layout of route-17: the final DEF and the final netlist
are byte for byte those of route-17 (DEF MD5 c1b09b6ebeacc2b5070a539f78ac50eb),
and so were the router's last reading (setup +0.172 ns, hold +0.094 ns at its
own corner) and the global router's 49 tracks over its adjusted capacity.

Sign-off
--------

The sign-off run inside ``make signoff`` ended SIGNOFF PASS. The lines that
decide the verdict, from release-2::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        5 of 5 items passed, 3968 s
   PASS  slack        60 of 60 items passed, 4342 s
   PASS  lvs          12 of 12 items passed, 4352 s
   PASS  drc          3 of 3 items passed, 5118 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  ir           2 of 2 items passed, 5144 s
   PASS  gatesim      22 of 22 items passed, 5660 s
   PASS  mutants      2 of 2 items passed, 6647 s
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
   PASS  clocks       30 of 30 items passed, 6726 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS asyut_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run, release-bars-2 (``signoff run signoff/asyut_l2.toml --release
-j 4 --out build/signoff/release-bars``, 19:54 to 21:30 UTC), ended with the
same verdict, with ``lock`` compared and passed. It refused nothing, and its
report marks the run as a release. Its figures equal those of release-2 but
one: a release judges the mutants by the design's own bench alone, without the
clock-gating testbench, so the control set reads 80% (16 of 20, against a bar
of 14), and number 94, an LRU write without its touch in one group of one bank,
which that testbench's ``lru_order`` catches, counts as a survivor::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 4112 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 5709 s
           note: survivor 94 (control): rtl/asyut_line_state.sv:136: 'touch_valid && touch_set[5:3] == 3'(g)' stuck at 1 ...
   SIGNOFF PASS asyut_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================  =====================================  =====================================
Figure                      release-2 (release 1.1)                release-1 (release 1.0)
==========================  =====================================  =====================================
setup slack                 +0.194 ns                              +0.204 ns
hold slack                  +0.088 ns                              +0.090 ns
clock latency               2.22 ns at the slow corner             2.21 ns
clock skew, port skew       0.458 ns, 0.302 ns                     0.432 ns, 0.314 ns
clock slew at registers     65 ps                                  82 ps
power at full load          97.1 mW (67.8 cells, 29.2 macros)      137.6 mW (108.3 cells, 29.2 macros)
static IR drop              0.61% (7.3 mV), limit 1.6%             0.82% (9.9 mV)
placed cells                120,882 (90,981 logic cells)           119,909 (91,687 logic cells)
registers                   15,658                                 15,648
wire length                 9.60 m, 967,673 vias                   9.65 m, 955,200 vias
mutants, all and control    86.7% and 85% (80% by the own bench)   93.3% and 85%
==========================  =====================================  =====================================

The six locked bench sources are those of release 1.0 (``lock`` passed), and
the bench's eleven runs passed unchanged (``bench`` 16 of 16), with a hit
latency of 7 cycles. The mutants check drew 30 and 20 mutants. Its seven
survivors are those of mutants-9 (0, 15, 20 and 25 of all, 93, 103 and 107 of
the control set), each reasoned in tb/README.rst. The extra bench of the
clock-gating testbench catches one control mutant that the design's own bench
does not, which is why the control figure is 85% with it and 80% without; the
release binds on the own bench, whose bars are 26 of 30 and 14 of 20. The
``record`` check found every main figure within 2% of ``runs/signoff.csv``,
which signoff-7 wrote.

Worst paths
-----------

For each mode, the worst setup path at the slow corner and the worst hold path
at the fast corner, from the timing reports of release-2
(``build/signoff/asyut_l2/timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

``func`` and ``mbist`` share their worst setup path, a 512x64 read into its
capture flop, +0.194 ns. The macro's read takes 6.82 ns of the 8 ns period, so
the capture flop's clock, which now passes the way's capture gate, arrives
0.45 ns after the pipeline gate and gives the path its margin::

   Startpoint: g_pipe[1].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro
   Endpoint:   g_pipe[1].u_pipe.data_capture[100]$_DFF_P_
        2.2791 ^ g_pipe[1].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro/A_CLK
        9.0986 ^ .../u_data_ram.u_macro/A_DOUT[36]                    (read, 6.8195 ns)
        9.4898 ^ g_pipe[1].u_pipe.data_capture[100]$_DFF_P_/D         data arrival
        9.6767 ^ g_pipe[1].u_pipe.g_bank[0].g_way[1].u_capture_gate.u_cell/GCLK
       10.1287 ^ g_pipe[1].u_pipe.data_capture[100]$_DFF_P_/CLK
       -0.2500   clock uncertainty, -0.3506 library setup time
        0.1936   slack (MET)

``func``, ``mbist`` and ``shift`` share their worst hold path, +0.088 ns, a
scan link from an LRU flop of pipeline 0 into the scan input of a flop of
pipeline 1's miss engine. In ``func`` and ``mbist`` ``scan_en`` is left free,
so the scan links are timed there too::

   Startpoint: g_pipe[0].u_pipe.g_bank[0].u_line_state.group_lru[4][3]$_DFFE_PP0P_
   Endpoint:   g_pipe[1].u_pipe.u_miss_engine.view[32]$_DFFE_PP_
        0.7505 ^ g_pipe[0].u_pipe.g_bank[0].u_line_state.g_group[4].u_gate.u_cell/GCLK
        0.8996 ^ .../group_lru[4][3]$_DFFE_PP0P_/CLK
        1.0534 v g_pipe[1].u_pipe.u_miss_engine.view[32]$_DFFE_PP_/SCD     data arrival
        0.7076 ^ g_pipe[1].u_pipe.u_engine_gate.u_cell/GCLK
        1.0347 ^ g_pipe[1].u_pipe.u_miss_engine.view[32]$_DFFE_PP_/CLK
        0.0500   clock uncertainty, -0.0956 library hold time
        0.0880   slack (MET)

In ``shift`` the worst setup path is the core reset under its 8 ns maximum
delay, +1.447 ns: ``rst_n`` through the reset bypass mux (``_089352_``, 0.38 ns
from the pin) and 37 buffers of the reset tree to the recovery pin of a
line-state flop, which it reaches at 6.216 ns against a required time of
7.663 ns (8 ns less 0.338 ns of recovery)::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint:   g_pipe[0].u_pipe.g_bank[0].u_line_state.group_valid[1][0]$_DFFE_PP0P_
        0.3838 ^ _089352_/X (sg13g2_mux2_2)
        6.2051 ^ tree_6480_3_3_5/X (sg13g2_buf_1)
        6.2158 ^ .../group_valid[1][0]$_DFFE_PP0P_/RESET_B                 data arrival
        8.0000   max_delay, -0.3375 library recovery time
        1.4467   slack (MET)

Sign-off's worst setup path of release 1.0, from
``g_pipe[1].u_pipe.u_miss_engine.request[88]`` to
``u_victim_buffer.fetch_speculative``, is no longer among the worst.

Own checks
----------

Every own check ran on the final layout and netlist of release-2, each with its
fault case in the same run.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Fault case
   * - routed timing, every mode and corner (``make routed-checks``)
     - setup +0.172 ns (``func`` and ``mbist``, slow), hold +0.068 ns (``shift``, fast), +0.092 ns in ``func``
     - none
   * - equivalence of the final netlist with the RTL
     - equivalent, with ``scan_en`` held at 0
     - none
   * - scan flush (``make scan-flush``)
     - 8 chains of 1,947 or 1,948 flops (15,578 in all) traced and shifted at 25 MHz, every marker out after exactly its chain's length, 2,044 shift cycles
     - passed: chain 3 broken near its head fails the trace and the shift
   * - four-state reset (``make reset-xcheck``)
     - 18 control outputs known for 600 cycles after reset, from 34 ns (core), 64 ns (control) and 165.8 ns (TAP); IDCODE 1a572001
     - passed: ``ckpt_lost`` without its reset stays unknown
   * - memory BIST through the TAP (``make bist-netlist``)
     - passed on all 21 macros, fail map 000000, 21,438 ``clk`` cycles from the request to the result read through the TAP, ports closed for 21,170
     - passed: a stuck read bit in the code macros' model fails exactly the eight code macros
   * - power at three loads (``make power-loads``)
     - idle 7.3% met, one port 54.0% missed (target under 40%), see below
     - passed: idle against a 30% target fails; an unknown unit and a cut report fail the breakdown
   * - static IR drop at 1.25 times full load (``make ir-drop``)
     - 9.31 mV (0.78%) on VDD, 7.48 mV (0.62%) on VSS against 2%
     - passed: a missing VDD tap and a missing VSS figure each fail
   * - flops behind clock gates (``make gated-share``)
     - 15,114 of 15,658 (96.5%) against 90%, 87 gates of which 33 are root gates
     - FAILED: the fault case of release 1.0, pipeline 0's root gate bypassed, now leaves 95.1%, so the check passed on it (see below)
   * - layout figures (``make layout-figures``)
     - see below
     - passed: the victim buffer's macro clock pin moved out of its group fails
   * - TopMetal2 spacing, TM2.bR (``make tm2-spacing``)
     - no TopMetal2 shape in the block, no violation
     - passed: one pair 4 um apart fails, and the allowed pairs pass
   * - hand-off views and pin check (``make handoff``)
     - 13 views written, 1,086 ports agree in the netlist, the LEF and the three Liberty views
     - passed: the LEF without ``jtag_tdo`` fails

``make signoff`` ended with exit status 2: ``power-loads`` fails on the
one-port target, as it must while that target is missed, and
``gated-share-fault`` failed.

The gated-share fault case was written for release 1.0, where bypassing
pipeline 0's root gate left 87.1% of the flops gated. Since the capture and
line-state leaf gates of release 1.1, the flops of pipeline 0 behind leaf gates
still count as gated when the root gate is bypassed, and only 216 fall out. The
check itself counted right; its fault case no longer made a bad input. After
the release, commit 46b0b29 turns every clock gate of pipeline 0 into a buffer,
its root gate and the 27 leaf gates behind it. On release-2's final netlist
(the same file, MD5 33d20a7394556309ddd22996f9651166, in the project's build)
the share then falls to 73.7% (11,535 of 15,658) and the fault case passes.
Release 1.1's design and layout do not change with it.

Power
-----

Power is read at the typical corner from the extracted layout, with the
activity of each load's bench run on the final netlist (``make power-loads``).
Standard cells alone, in mW; the macros drew 30.8 mW at full load and 16.8 mW
at one port in both releases::

  load         release-1   release-2
  full_load      109.263      66.950
  idle             4.644       4.909      4.3% -> 7.3% of full load, target under 15%, met
  one_port        75.237      36.138     68.9% -> 54.0% of full load, target under 40%, MISSED

  gated flops   15,104 of 15,648 (96.5%) -> 15,114 of 15,658 (96.5%), target at least 90%

By unit, the units that release-1's breakdown named, in mW::

  unit                         full load               one port
                          release-1  release-2   release-1  release-2
  victim_buffer              10.199      1.853      10.194      1.331
  mem_if                      8.536      1.659       8.541      1.417
  pipe0.miss_engine           6.294      1.459       6.173      0.987
  pipe1.miss_engine           5.812      1.327       5.759      0.945
  pipe0 + pipe0.line_state   21.521     13.076      14.149      7.902
  pipe1 + pipe1.line_state   23.167     13.701      15.136      8.250
  cfg_regs                    2.591      2.793       2.599      2.802

The victim buffer, the memory interface and the miss engines fell from 30.8 mW
to 6.3 mW at full load and from 30.7 mW to 4.7 mW at one port. Sign-off's own
power check, with its own activity window of the full load, gave 97.1 mW
(67.8 mW of cells, 29.2 mW of macros), against 137.6 mW in release-1.

The ratio stays above 40%. With two pipelines one port carries half of the
pipelines' traffic and keeps one of the four ports open, so with release-2's
idle share the ratio cannot fall below about 46% (plan, section Power at
partial load). The full report is ``build/measure/power/power_loads.txt`` of
the run.

Static drop
-----------

=====================================================  ==================  ==================
Reading                                                VDD                 VSS
=====================================================  ==================  ==================
sign-off's ``ir`` check, full load (97.1 mW)           7.32 mV (0.61%)     5.84 mV (0.49%)
``make ir-drop``, full load (97.8 mW)                  7.44 mV (0.62%)     5.98 mV (0.50%)
``make ir-drop``, 1.25 times full load                 9.31 mV (0.78%)     7.48 mV (0.62%)
the router's own solver, full load (97.77 mW)          13.4 mV (1.11%)     11.2 mV (0.93%)
the router's own solver, 1.25 times full load          16.8 mV (1.40%)     14.0 mV (1.17%)
=====================================================  ==================  ==================

The router's reading (run ir-report-2) comes from the final report's grid
analysis with the kit's resistances and the full load's instance powers, as
runs/ir-report-1.rst describes. The final report of a fresh build leaves the
drop out, because those powers come from a simulation of the build's own
netlist. It was read by running the final stage again in the project's build,
whose final DEF and netlist are byte for byte release-2's, after copying in the
full load's instance powers, which are byte for byte those of release-2's
``make power-loads``. The limit is 2% at 1.25 times full load; every reading
meets it.

Layout figures
--------------

::

  core area                    5.810 mm2
  starting utilization          61.3 %   cells 1.521 + scan growth 0.227 + macros 1.816 mm2
  final utilization             64.7 %   cells 1.946 + macros 1.816 mm2, fill and decap 1.519 mm2 left out

  Insertion delay and skew over register clock pins, ns
  corner  clock       pins     min    mean     max    skew
  slow    cfg_clk       98   2.203   2.209   2.214   0.011
  slow    clk        15483   1.954   2.100   2.380   0.426
  slow    jtag_tck      77   0.512   0.523   0.526   0.014
  fast    cfg_clk       98   0.950   0.955   0.958   0.008
  fast    clk        15483   0.897   0.968   1.073   0.175
  fast    jtag_tck      77   0.231   0.240   0.242   0.011

  Macro clock pins against the mean of the flops behind the same gate, ns (negative is earlier)
  corner  macros     min    mean     max
  slow        21  -0.493  -0.323  -0.151
  fast        21  -0.212  -0.115   0.010

The insertion delays are the tree's own, with nominal extraction and without
derates. At the fast corner the two code macros of pipeline 1's bank 0 now
arrive 0.010 ns after the mean of their flops, where release-1 had every macro
ahead. The plan asks for the advance at the slow corner only, where every macro
is 0.15 to 0.49 ns ahead (0.32 ns on average, against the plan's 0.5 ns), and
sign-off's hold timing of the macros' inputs passed at the fast corner.

Hand-off views
--------------

The corner sessions of ``make handoff`` read a worst setup slack of +0.172 ns
at the slow corner (+1.662 ns typical, +2.308 ns fast) and a worst hold slack
of +0.020 ns at the fast corner (+0.047 ns typical, +0.078 ns slow), without
the inputs' driving cells, which the models leave to the chip.

==========================================  ==========
View                                        Size
==========================================  ==========
asyut_l2.gds                                186 MB
asyut_l2.lef                                0.6 MB
asyut_l2.v, asyut_l2.pg.v                   17 MB, 46 MB
asyut_l2_{slow,typ,fast}_*.lib              3.4 MB each
asyut_l2_{slow,typ,fast}_*.spef             248, 242, 232 MB
asyut_l2_{func,shift,mbist}.sdc             0.5 MB each
==========================================  ==========

The kit's extra design rules
----------------------------

``make drc-extra`` ran sign-off's drc check once with the kit's extra rules on
release-2's GDS, in its own output folder (run drc-extra-3,
``build/signoff/drc-extra`` of the release build), started at 17:35 UTC as soon
as the GDS was written. Sign-off runs the kit's whole deck for it, flat on one
core; the deck's own log goes to ``/dev/null``, so its progress can't be read.
It held 9 to 10 GB in the deck and 5 GB in sign-off's own process. When the
work of this session had to land, the deck had run for 5 h 6 min of one core, against the hour that
sign-off's note gives for a 3 mm by 3 mm die, and had given no result, and a
landing ends every run. The kit's extra rules therefore remain unchecked on this
block, as after drc-extra-1. The main rules passed in both sign-off runs.

With drc-extra-1's run on route-17's GDS, the same layout, which had also
stopped unfinished after 4 h 20 min, the deck needs more than five hours of one
core on this block. A run that is to end must start alone at the start of a
session and be left running past the point where this session landed.

Global routing
--------------

The global router's last pass leaves 49 tracks over its adjusted capacity, one
track on each of 49 gcell edges, every one with free tracks (``5_1_grt.log``),
against 78 in release-1. They lie scattered over the capture flop rows beside
the macros' pin edges and at the ends of the bank streets. Detailed routing
ended with no violation, and sign-off's ``routing`` check passed.

Open
----

- The one-port ratio, 54.0% against 40% (``one_port_ratio`` in
  signoff/pending), with a floor of about 46% with two pipelines.
- The global router's 49 tracks over its adjusted capacity (above).
- The kit's extra DRC rules: no result from drc-extra-3 (above). Closed since
  by drc-extra-4 on the same GDS: drc passed with all 272 extra rules, no
  marker (runs/drc-extra-4.rst).

signoff-11: the BIST handshake across a core reset, and the base's one-port ratio
==================================================================================

A core reset alone could leave the TAP's BIST request high for good when
``jtag_tck`` ran slower than about 18 MHz. The handshake was mended in the RTL
of both configurations, an engine testbench run was added that fails before the
mend and passes after it, and both configurations were laid out and signed off
again. The base's one-port ratio had risen from 54.0% (release 1.2) to 54.3%
in signoff-9 and signoff-10, and this record also gives what was found there.

The fault
---------

The BIST engine returned its done toggle to 0 under ``rst_n`` and, when the
TAP's request was still high as ``rst_n`` ended, toggled it again three edges
later to answer that request. After an odd number of answers the toggle was
therefore 0 for only the reset's length plus three cycles, 56 ns at the
minimum length. The TAP samples the toggle on ``jtag_tck`` alone, through its
synchronizer, so at 12.5 MHz (80 ns) the whole pulse could fall between two
samples. The TAP then saw no answer, its request stayed high, and it ignored
every later Update-DR.

The mend (commit 06c97a3) gives the ``clk`` side of the handshake its own
reset: the request synchronizer, the done toggle and a new flag that marks the
present request as answered are reset by ``jtag_trst_n`` through a new
synchronizer on ``clk`` (``u_handshake_reset_sync``), and keep their state
through ``rst_n``. A core reset alone then changes the toggle only to answer a
request that is still high and not yet answered, once, and every change holds
until the TAP has seen it. The flag also keeps a core reset that falls between
a run's end and the fall of the request from answering that request a second
time, which would have given a toggle pulse of the same kind. The TAP again
takes every change of the toggle as a result, since the toggle no longer
returns to 0 under ``rst_n``, and its check of the engine's outcome for a change
without a request was removed.

Test
----

The engine testbench's new run ``bist_reset_handshake`` (commit b7f2ae5) runs
``jtag_tck`` at 12.5 MHz. Each case starts from ``rst_n`` and ``jtag_trst_n``
together and one passing run, then requests a run and holds ``rst_n`` low for
4 cycles: at ten successive edges during the run (part A, one in each ``clk``
cycle of a ``jtag_tck`` cycle), at the ten edges of the ``jtag_tck`` cycle that
follows the request's Update-DR (part B), and at each edge from 4 before to 12
after the ports reopen at the run's end (part C). MBIST must then read
0x0000004 and the next request must start a run that ends with 0x000000C.
Verilator 5.046, seed 1:

==================  =========  ========================================================
RTL                 pipelines  ``bist_reset_handshake``
==================  =========  ========================================================
before the mend     2 and 4    fail, 6 of 37 cases (A k 3, 4, 5 and B j 0, 8, 9)
mended              2 and 4    pass
==================  =========  ========================================================

The first failure, the same in both configurations::

   cycle 162015: part A, k 3, after rst_n: MBIST still reads 000000a at edge 162015, done expected

The six failing cases fall at the same three points of the TAP cycle, 67.1,
75.1 and 3.1 ns after a rising edge of ``jtag_tck``. Part C passed on both trees
and tests one phase of the TAP cycle only (tests/engine/README.rst). The other
engine runs and the clock-gating testbench's seven runs pass unchanged. In the
four-state simulator all engine runs pass on both configurations (``make
engine-bench``, run engine-4s-3).

Reset bypass
------------

The first base sign-off run on the mended RTL was stopped after its
crossings check failed: rst_n reached 4,001 registers' reset pins in ``func``
and ``mbist`` mode with no synchronizer. Synthesis of the base had written the
core reset synchronizer's scan bypass as ``a21o(stage[1] & rst_n, mux)``, which
reads the pin a second time in a term that the synchronizer's output masks.
The flow's reset fanout tree, which starts at the bypass mux, found none and
left those resets to a chain of about twenty repair buffers. The derivative's
synthesis had kept a mux cell. The bypass is now an ``sg13g2_mux2_2`` instance
in every synchronizer, as the clock mux is (commit 711e84e), and the check
passed on the rebuilt base (``signoff run --only crossings``, run
crossings-11). The same commit drops ``u_tap.result_valid`` from the status
crossing's list, since that register reads no status bit any longer.

Mutants
-------

The sign-off function checks on this RTL (run function-11a, ``signoff run
--only lock,design,bench,coverage,mutants`` on each configuration) drew one new
place in both: the first stage of ``u_handshake_reset_sync`` stuck at 1, so
that ``jtag_trst_n`` never resets the handshake's ``clk`` side. That reset only
sets power-up values, which the request synchronizer, the answered flag and the
TAP take up again within a few edges, so no port shows the mutant in a
two-state simulation. This is reasoning, not a proof, and the sign-off's own
proof of it was undecided. The base still passes (26 of 30 and 17 of 20). The
derivative falls to 25 of 30, against 85%, and is listed as
``asyut_l2_quad:mutants:all``: its other survivors are the places that
tests/engine/README.rst reasons about already.

For survivor 30 of the derivative and 25 of the base, the correction of bit 20
of a word refilled from the victim buffer forced to 1, the engine testbench
got ``refill_single`` (commit a6af845). It passes on the RTL and also with
either mutant switched on in the sign-off's mutated netlists, because the
read-out corrects every single error before the push, so the victim buffer
never holds one. It stays in the list as a test of the refill path.

One-port ratio
--------------

Standard-cell power at the typical corner, by the project's measurement
(``make power-loads``), on five layouts of nearly the same netlist:

==============================================  =========  =========  =======
Layout                                          full load  one port   ratio
==============================================  =========  =========  =======
release-3 (release 1.2, rebuilt byte for byte)  66.951 mW  36.138 mW  53.98%
signoff-10                                      67.779 mW  36.838 mW  54.35%
this RTL, bypass as first synthesized           66.719 mW  36.069 mW  54.06%
the same, tree aiming at 104.5 ps               67.181 mW  36.371 mW  54.14%
signoff-11                                      68.979 mW  37.091 mW  53.77%
==============================================  =========  =========  =======

Against release-3, signoff-10's largest single rise was the checkpoint
controller's clock: its clock cells drew 0.355 mW in every load against
0.075 mW. Its 28 registers are ungated, and placement had spread them into
seven groups (the per-bank apply copies beside their banks, ``port_open``
beside the ports, the rest in the middle). The tree gave them 11 leaf buffers
of their own, under chains of fanout-1 buffers (levels 8 to 13) that balance
them against the gated registers, one of them a ``buf_16`` driving three
flops. That is 0.28 mW in both loads, or 0.19 points of the 0.37 rise. The
rest was spread over the pipelines, the ports and the crossbars, mostly in
combinational and repair cells.

On this RTL's first layout the controller's clock came to 0.122 mW, and the
ratio to 54.06%. There the response crossbar drew 0.22 mW more than in
release-3 under one port, in its repair buffers beside the ports, and the full
load drew 0.23 mW less, mostly in pipeline 0 and port 3. Two settings of the
clock tree were tried on that layout, each in a run of its own from
placement. Leaves of up to 12 or 16 sinks gave more leaf buffers (2,229 and
2,289 against 2,140), since the leaves are bound by their slew and not by the
count, and were stopped. A slew aim of 104.5 ps instead of 83.6 ps
(``-load_ratio 0.75``) raised the clock power at full load by 0.44 mW and left
the ratio at 54.1%. An aim of 125.4 ps lowered the ratio to 53.5% only by
raising the full load's clock power by 1.1 mW, and left hold at -0.011 ns after
routing. Neither was kept.

Signoff-11's layout gives 53.8%, under the 54.0% of release 1.2, but not from
a mend of the cause above. Its clock tree spends skew on purpose this time
(3,248 buffers, 2,423 leaves), and its full load draws 1.8 mW more than the
first layout's, most of it in the clock network (17.80 mW against 15.51 mW at
full load, 10.70 against 9.58 at one port), so the ratio falls. The checkpoint
controller's clock is 0.185 mW. The ratio thus moves by about 0.3 points from
one layout to the next with no change of the design, and the placement of the
ungated controller registers is one cause that a layout could fix. The target
of 40% stays missed (``one_port_ratio``).

Layouts
-------

Both layouts were built from the committed scripts, side by side, in 10
minutes. Final DEFs: base 1077dfa66f7cf2f24f3344aba60712dd, derivative
2b9589837de89e6e9664cb6551baf2cf.

Own checks
----------

``make own-checks`` on each configuration, every fault case caught:

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Check
     - Base
     - Derivative
   * - routed timing, worst of every mode
     - setup +0.195 ns (slow), hold +0.056 ns (``shift``, fast), +0.095 ns in ``func``
     - setup +0.187 ns (slow), hold +0.057 ns (``shift``, fast), +0.105 ns in ``func``
   * - equivalence of the final netlist with the RTL
     - equivalent, with ``scan_en`` held at 0
     - equivalent, with ``scan_en`` held at 0
   * - scan flush, four-state reset, BIST through the TAP
     - 8 chains, 2,044 shift cycles; 18 control outputs known for 600 cycles; 21 macros pass
     - 8 chains, 2,825 shift cycles; the same; the same
   * - power at three loads, standard cells
     - full load 68.979 mW, idle 7.2% met, one port 53.8% missed (target under 40%)
     - full load 92.946 mW, idle 5.9% met, one port 38.7% met
   * - static IR drop at 1.25 times full load
     - 9.40 mV (0.783%) on VDD, 7.65 mV (0.638%) on VSS, limit 2%
     - 11.91 mV (0.993%) on VDD, 11.05 mV (0.921%) on VSS, limit 2%
   * - flops behind clock gates
     - 15,114 of 15,662 (96.5%)
     - 21,353 of 21,911 (97.5%)
   * - layout figures
     - core 5.810 mm2, 61.4% at the start, 65.0% after routing
     - core 6.964 mm2, 62.0% at the start, 66.2% after routing
   * - ``clk`` register pins, slow and fast corners
     - mean 2.098 ns, skew 0.362 ns; mean 0.970 ns, skew 0.193 ns
     - mean 2.256 ns, skew 0.326 ns; mean 1.064 ns, skew 0.181 ns
   * - TopMetal2 spacing, hand-off views
     - no TopMetal2 shape; 1,086 ports agree in the netlist, the LEF and the three Liberty views
     - the same

The derivative's ``cfg_clk`` registers sit at 3.023 ns on average at the slow
corner, 0.77 ns after its ``clk`` registers, with a skew of 0.453 ns among
them. Timing between the two clocks passes in every mode, and the cause of the
lag was not looked into.

Sign-off of the base
--------------------

The base's sign-off run on the final layout (``signoff run
signoff/asyut_l2.toml -j 8 --record``, 14:17 to 14:56 UTC, 39 minutes, with
the derivative's own checks beside it at first) ended SIGNOFF PASS, 29 checks
passed, with ``lock`` compared. Its configuration listed twelve engine runs;
``refill_single`` was added after it, and the landing check's function run
covers the list as committed. Worst paths, ``func`` mode::

   setup, slow  +0.237 ns  g_pipe[1].u_pipe.g_bank[0].g_way[0].u_data_ram.u_macro -> g_pipe[1].u_pipe.data_capture[38]
   hold, fast   +0.087 ns  g_pipe[0].u_pipe.d_request[2] -> g_pipe[0].u_pipe.m_request[13]

Router's drop reading
---------------------

After the own checks had measured the new netlists, the final stage of the base
was run again with its stamp removed (run ir-report-4). The DEF, netlist, SPEF
and database came out byte for byte the same, and the GDS was put back to the
file that sign-off read::

   static drop: 548053 instances at 99.80 mW ... Worstcase IR drop: 1.38e-02 V (VDD), 1.16e-02 V (VSS)

At 1.25 times full load that is 17.3 mV (1.44%) on VDD and 14.5 mV (1.21%) on
VSS, 1.84 and 1.89 times the project's solver.

Sign-off of the derivative
--------------------------

The derivative's sign-off run (``signoff run signoff/asyut_l2_quad.toml -j 4
--record``, 14:56 to 16:31 UTC, 1 hour 35 minutes) ended SIGNOFF FAIL with 27
checks passed and ``lock`` compared: ``clocks`` failed, and ``mutants`` is
open (25 of 30, listed before the run). Every mode closes at both corners::

   setup, slow  +0.239 ns  g_pipe[3].u_pipe.u_miss_engine.request[99] -> g_pipe[0].u_pipe.u_miss_engine.active
   hold, fast   +0.081 ns  g_pipe[0].u_pipe.rsp[20] -> g_pipe[0].u_pipe.u_miss_queue.request[900] (func; +0.060 ns worst of all modes)

The clocks check failed in each mode at the typical corner::

   fail slew/func/typ_1p20V_25C: 179.62 ps (at most 150), u_cfg_regs.s_axil_rdata[0]$_DFFE_PP_/CLK; 7 of 21911 pins over

The seven pins are the registers that the port-skew step of the clock-tree
stage moved onto the control clock mux's output (``port skew: ... moved to
_001049_`` in the stage's log), where the mux drives them and the root of
their tree with no buffer. They were late because the control clock's balance
adds whole delay cells of about 0.59 ns until the ``cfg_clk`` registers reach
the ``clk`` registers' mean less 0.15 ns, and the last cell took them to
2.900 ns against 2.483 ns on placement estimates. The base's balance landed at
2.375 ns against 2.350 ns and moved no register. The layout is to be mended in
the flow, with a finer last step or a buffer for a register moved to a mux
output, and the derivative laid out and signed off again; the item is listed as
``asyut_l2_quad:clocks``. The same run also read the slow corner's slew at
that pin as 289 ps, which the check does not bound.

The final stage was run again after the derivative's sign-off as well (run
ir-report-4), with its files byte for byte the same and the GDS put back::

   static drop: 696723 instances at 138.73 mW ... Worstcase IR drop: 1.56e-02 V (VDD), 1.54e-02 V (VSS)

That is 19.5 mV (1.63%) and 19.3 mV (1.60%) at 1.25 times full load, 1.64 and
1.74 times the project's solver.

Figures
-------

=============================  ==================================  ==================================
Figure                         Base (signoff-11)                   Derivative (signoff-11)
=============================  ==================================  ==================================
verdict                        SIGNOFF PASS, 29 passed             SIGNOFF FAIL, 27 passed
setup slack                    +0.237 ns                           +0.239 ns
hold slack                     +0.087 ns                           +0.060 ns
clock latency, skew            2.24 ns, 0.378 ns                   3.06 ns, 0.475 ns
port skew, clock slew          0.240 ns, 77 ps                     0.410 ns, 180 ps (failed)
power at full load             99.1 mW (29.2 mW macros)            136.7 mW (42.8 mW macros)
static IR drop                 7.39 mV (0.62%)                     9.25 mV (0.77%)
placed cells                   120,504 (91,262 logic cells)        175,174 (130,599 logic cells)
registers                      15,662                              21,911
synthesized cells              98,527                              142,129
utilization after routing      65.0%                               66.2%
wire length                    9.80 m, 974,415 vias                12.52 m, 1,363,155 vias
global-route overflow          92 tracks                           61 tracks
peak hits per 1000 cycles      2000 (goal 1950)                    4000 (goal 3900)
hit latency                    7 cycles                            7 cycles
mutants, all and control       86.7% and 85%                       83.3% and 85% (open)
the same, main bench alone     83.3% and 75%                       70.0% and 60%
=============================  ==================================  ==================================

The base's run listed twelve engine runs and the derivative's thirteen, with
``refill_single``; the base's mutants were counted with the same survivors in
run function-11a, and ``refill_single`` catches none of them. The global
router's overflow is its last pass, every such edge with free tracks, and
detailed routing ended clean on both.

Landing rehearsal
-----------------

The landing check (.ci/run) ran from a clean clone of commit 15f4032 with an
empty ``HOME``, from 16:31 to 16:51 UTC (1,175 s), and ended with exit 0.
The base's function checks passed, with the thirteen engine runs listed and
the same mutant survivors as the sign-off run, and the derivative's ended with
its mutant check open. Its flows rebuilt both final DEFs byte for byte
(1077dfa66f7cf2f24f3344aba60712dd and 2b9589837de89e6e9664cb6551baf2cf).
Later commits change documents only.

Open
----

- The derivative's clock slew (``asyut_l2_quad:clocks``) and mutant check
  (``asyut_l2_quad:mutants:all``): the derivative is not signed off on this
  RTL.
- The base's one-port ratio, 53.8% against 40% (``one_port_ratio``). The
  spread of the checkpoint controller's ungated registers, which placement
  leaves to chance, is not mended.
- The release bars: the mutant check by the main bench alone falls short on
  both configurations (``base_release_mutants``, ``quad_release_mutants``). No
  ``--release`` run was made on this RTL.
- The kit's extra DRC rules were not run on either GDS of this run.
- The survivors of both mutant checks are reasoned about, not proved.

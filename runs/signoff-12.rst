signoff-12: a four-phase BIST handshake, and the control clock's balance
=========================================================================

Signoff-11's mend of the BIST handshake left two sign-off checks short. The
derivative's clock slew failed on seven control-clock registers, and the
handshake's new reset synchronizer held a mutant that no port shows, which
took the derivative's mutant check one under its bar and both configurations'
counts by the main bench alone one lower, the base's under its release bar. The handshake was made four-phase with
no reset on its ``clk`` side, the clock-tree stage's control clock balance and
port-skew step were mended, and both configurations were laid out and signed
off again.

The handshake
-------------

The reset of the ``clk`` side (``u_handshake_reset_sync``, from
``jtag_trst_n``) only set power-up values. The request synchronizer follows the
TAP's request within two edges, the answered flag cleared while the request was
low, and the TAP took the done toggle's level as seen when its own reset ended.
With the synchronizer's first stage stuck at 1 no port changed in two states,
and sign-off's proof did not decide it, so the mutant survived (mutant 10 of
the derivative, 11 of the base, run function-11a and signoff-11). Without that
reset the done toggle would stay unknown in four states from power-up, since a
toggle has no value of its own to return to.

The handshake is now four-phase (commit e6313fe). The engine's acknowledge
rises to answer a request that is still high, at a run's end or after a
``rst_n`` that met a request not yet answered, and falls while the request is
low, so it holds until the TAP has seen it and dropped the request at any
``jtag_tck`` rate. It and the request synchronizer have no reset and take their
value from the TAP's request, which the TAP reset clears. The TAP takes a result
at a rise of the synchronized acknowledge while its request is high. A run left
going by a TAP reset has no request, so its result is taken at the fall of the
engine's synchronized running level with no request high. Both synchronizers
restart from 0 with the TAP, and the TAP's settle counter is gone. The crossing
rows list the acknowledge and running levels in place of the toggle and the
reset synchronizer.

One behaviour at the ports changes with it. On signoff-11's RTL a ``rst_n``
that abandoned a run left going by a TAP reset showed no result, against the
interface specification's rule that such a ``rst_n`` leaves done high with
passed, refused and the fail map at 0. The present TAP takes that result at
the fall of running and reads 0x0000004.

Test
----

The engine testbench's new run ``bist_tap_reset`` (written from the interface
specification) resets the TAP for three ``jtag_tck`` cycles after an even and an
odd number of answered requests, during a run, during a run followed by
``rst_n``, at each edge from 12 before to 4 after a run's end, and sends
requests around the moment a result becomes visible. Verilator 5.046, seed 1,
``+period_ns=8``:

===================  =========  ==========  ==========================================================
RTL                  pipelines  jtag_tck    ``bist_tap_reset``
===================  =========  ==========  ==========================================================
signoff-11           4          20 MHz      fail, case 3: ``MBIST still reads 0000000 at edge 98572, 0000004 expected``
this run             2 and 4    20 MHz      pass (5.7 s and 8.7 s)
this run             2 and 4    12.5 MHz    pass (5.2 s and 7.5 s)
===================  =========  ==========  ==========================================================

Two fault copies of the RTL (the TAP's acknowledge input tied to its request,
its reset input tied high) failed the run at both rates. A third, the
acknowledge forced low only while the TAP is held in reset, passed, and is
listed in tests/engine/README.rst. The run is in the sign-off configuration's
list at 20 MHz from commit a32068e on, which the derivative's sign-off run and
the base's release-bar run below read and the base's sign-off run did not. The
other thirteen engine runs and the main bench pass on the new RTL in both
configurations, and in the four-state simulator all fourteen engine runs pass
on both (``make engine-bench``, run engine-4s-4).

Mutants
-------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on each
configuration (run function-12) drew the places of signoff-10 again in both:

==============================  =========================  ==================
Count                           signoff-11                 function-12
==============================  =========================  ==================
base, all benches               26/30, 17/20               27/30, 17/20
base, main bench alone          25/30, 15/20               26/30, 16/20
derivative, all benches         25/30, 17/20 (failed)      26/30, 17/20
derivative, main bench alone    21/30, 12/20               22/30, 13/20
==============================  =========================  ==================

The bars are 26 of 30 and 14 of 20. The derivative's survivors are 16, 22, 29
and 30 of all and 97, 98 and 99 of the control set, the places that
tests/engine/README.rst reasons about, and the base's 15, 19 and 25, and 92,
102 and 106. The derivative's row ``asyut_l2_quad:mutants:all`` was removed
from signoff/pending.

The control clock's balance
---------------------------

The clock-tree stage delays ``cfg_clk`` ahead of the clock mux until the
control registers reach the ``clk`` registers' mean less 0.15 ns. It added
whole ``dlygate4sd3`` cells of about 0.59 ns, so the last one could land most
of a cell past the mean (2.900 ns against 2.483 ns on signoff-11's
derivative). The port-skew step then moved those late port registers to the
net of their tree nearest the mean, which was the clock mux's output, driven
with no buffer::

   fail slew/func/typ_1p20V_25C: 179.62 ps (at most 150), u_cfg_regs.s_axil_rdata[0]$_DFFE_PP_/CLK; 7 of 21911 pins over

Now a cell that puts the control registers more than 0.15 ns past the mean is
changed to the next shorter delay cell or a buffer, and the step fails if the
shortest still overshoots. Port-skew moves a register only onto a net that a
clock buffer or inverter drives (commit 87d2a79). On the new layouts, from the
clock-tree stage's log::

   base        clock balance: control_clock_delay56100 sg13g2_dlygate4sd3_1 puts cfg_clk registers at 2.395 ns
               clock balance: control_clock_delay56100 sg13g2_dlygate4sd2_1 puts cfg_clk registers at 2.089 ns
               clock balance: clk registers at 2.198 ns, cfg_clk registers at 2.089 ns
               port skew: 1446 port registers of clk, mean 2.194 ns, 0 moved
   derivative  clock balance: clk registers at 2.552 ns, cfg_clk registers at 2.414 ns
               port skew: 1453 port registers of clk, mean 2.548 ns, 0 moved

The base's third long cell would have left it 0.20 ns past the mean under the
old step. The derivative's three long cells landed within the tolerance on
this netlist, so its shorter cells were not needed. The case of signoff-11's
derivative netlist was not built again with the new step.

Layouts
-------

Both layouts were built from the committed scripts in about 20 minutes, side
by side with the function runs. Final DEFs: base
c48590f70d556d287110772429f7a5c5, derivative
061b246abaf4dc9d791c47a301acf0a4. The global router's last pass left 73
tracks (base) and 36 (derivative) over the adjusted capacity, every such edge
with free tracks, and detailed routing ended with no violation on both.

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
     - setup +0.193 ns (slow), hold +0.088 ns (fast)
     - setup +0.196 ns (slow), hold +0.053 ns (``shift``, fast), +0.092 ns in ``func``
   * - equivalence of the final netlist with the RTL
     - equivalent, with ``scan_en`` held at 0
     - equivalent, with ``scan_en`` held at 0
   * - scan flush, four-state reset, BIST through the TAP
     - 8 chains, 2,044 shift cycles; 18 control outputs known for 600 cycles; 21 macros pass
     - 8 chains, 2,825 shift cycles; the same; the same
   * - power at three loads, standard cells
     - full load 68.837 mW, idle 6.4% met, one port 53.3% missed (target under 40%)
     - full load 89.223 mW, idle 5.7% met, one port 38.6% met
   * - static IR drop at 1.25 times full load
     - 9.29 mV (0.774%) on VDD, 7.60 mV (0.634%) on VSS, limit 2%
     - 12.49 mV (1.041%) on VDD, 11.77 mV (0.981%) on VSS, limit 2%
   * - flops behind clock gates
     - 15,114 of 15,660 (96.5%)
     - 21,353 of 21,909 (97.5%)
   * - ``clk`` register pins, slow and fast corners
     - mean 2.033 ns, skew 0.288 ns; mean 0.952 ns, skew 0.221 ns
     - mean 2.307 ns, skew 0.345 ns; mean 1.079 ns, skew 0.188 ns
   * - ``cfg_clk`` register pins, slow corner
     - mean 2.002 ns
     - mean 2.292 ns
   * - TopMetal2 spacing, hand-off views
     - no TopMetal2 shape; 1,086 ports agree in the netlist, the LEF and the three Liberty views
     - the same

One-port ratio
--------------

The base's one port takes 53.3% of the full load's standard-cell power on this
layout (36.675 mW against 68.837 mW), under the 54.0% listed for release 1.2
and signoff-11's 53.8%. The checkpoint controller's clock cells draw 0.091 mW in
each load (0.185 mW in signoff-11, 0.355 mW in signoff-10). The cause named in
signoff-11, the placement of the controller's 28 ungated registers, was not
mended, so the figure still rests on the layout. The target of 40% stays missed
(``one_port_ratio``).

Sign-off of the base
--------------------

``signoff run signoff/asyut_l2.toml -j 8 --record``, 18:18 to 19:00 UTC, 42
minutes, with the derivative's own checks beside it at first: SIGNOFF PASS,
29 checks passed, ``lock`` compared. Worst paths, ``func`` mode::

   setup, slow  +0.195 ns  g_pipe[0].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro/A_DOUT[26] -> g_pipe[0].u_pipe.data_capture[90]
   hold, fast   +0.096 ns  u_victim_buffer.code[612] -> u_mem_if.wb_data[267]
   pass slew/func/typ_1p20V_25C: 78.976 ps (at most 150), g_pipe[1].u_pipe.u_miss_engine.line_data[440]$_DFFE_PP_/CLK; 0 of 15660 pins over

The final stage was then run again with its stamp removed, after the own
checks had measured the new netlist (run ir-report-5). The DEF, netlist, SPEF
and database came out byte for byte the same, and the GDS was put back to the
file that sign-off read::

   static drop: 556099 instances at 99.65 mW ... Worstcase IR drop: 1.38e-02 V (VDD), 1.16e-02 V (VSS)

At 1.25 times full load that is 17.3 mV (1.44%) on VDD and 14.5 mV (1.21%) on
VSS, 1.86 and 1.91 times the project's solver.

Sign-off of the derivative
--------------------------

The first sign-off run of the derivative (``signoff run
signoff/asyut_l2_quad.toml -j 4 --record``, from 19:02 UTC) read
signoff/pending at its start, while the row for signoff-11's clock slew was
still in it. Its clocks check then failed on that row alone::

   fail pending/*: nothing fails under the pending row asyut_l2_quad:clocks: remove the row

with all 30 of its own items passing. The row had been removed meanwhile, and
the run was stopped at 4,487 s, when every other check but ``mutants`` had
passed. It was started again with the sign-off configuration as
committed (``bist_tap_reset`` listed, 14 engine runs), 20:19 to 21:36 UTC, 77
minutes: SIGNOFF PASS, 29 checks passed, ``lock`` compared. Worst paths::

   setup, slow  +0.210 ns  g_pipe[3].u_pipe.u_miss_engine.request[94] -> g_pipe[0].u_pipe.u_miss_engine.active (func)
   hold, fast   +0.090 ns  s_axil_awaddr[7] -> u_cfg_regs.write_address[5] (func and mbist; +0.095 ns in shift)
   pass slew/func/typ_1p20V_25C: 63.309 ps (at most 150), g_pipe[0].u_pipe.g_bank[0].u_line_state.group_valid[7][9]$_DFFE_PN0P_/CLK; 0 of 21909 pins over
   pass port_skew/func/slow_1p08V_125C/cfg_clk: 0.0058579 ns (at most 0.5), u_cfg_regs.write_data[0]$_DFFE_PP_/CLK at 2.32, mean 2.314

Its mutant check caught 26 of 30 and 17 of 20 (73.3% and 65% by the main bench
alone), with the survivors of run function-12, so ``bist_tap_reset`` caught no
further mutant of the draw.

The final stage of the derivative was also run again after its own checks
(run ir-report-5). The build first redid the derivative from synthesis, since
the TAP's comment had changed after its layout, and every stage came out byte
for byte the same (DEF, netlist, SPEF and database); the GDS was put back::

   static drop: 697586 instances at 135.00 mW ... Worstcase IR drop: 1.62e-02 V (VDD), 1.60e-02 V (VSS)

That is 20.25 mV (1.69%) and 20.0 mV (1.67%) at 1.25 times full load, 1.62
and 1.70 times the project's solver, and leaves 3.75 mV and 4.0 mV of the
limit for the chip's grid.

Release bars of the base
------------------------

``signoff run signoff/asyut_l2.toml --release -j 8 --out
build/signoff/release-bars-5``, 22:01 to 22:36 UTC, 35 minutes, with the
configuration as committed (fourteen engine runs): SIGNOFF PASS, 30 checks
passed, ``lock`` compared, ``record`` compared with runs/signoff.csv (24 of 24
figures), nothing refused. The mutant check by the main bench alone, which
the release bars judge, caught 26 of 30 and 16 of 20 (bars 26 and 14); its
survivors were 0, 15, 19 and 25 of all and 92, 93, 102 and 106 of the control
set. The kit's extra DRC rules were not run (a release of over 10,000 cells).
The row ``base_release_mutants`` was removed from signoff/pending.

Landing rehearsal
-----------------

The landing check (.ci/run) ran from a clean clone of commit 3fd9a55 with an
empty ``HOME``, from 21:37 to 21:58 UTC (1,223 s), and ended with exit 0,
beside the derivative's final stage of run ir-report-5. The function checks
of both configurations passed with the fourteen engine runs listed, and the
flows rebuilt both final DEFs byte for byte (c48590f70d556d287110772429f7a5c5
and 061b246abaf4dc9d791c47a301acf0a4), so the TAP's comment, changed after
the layouts were built, leaves them as signed off. Later commits change
documents only.

Figures
-------

=============================  ==================================  ==================================
Figure                         Base (signoff-12)                   Derivative (signoff-12)
=============================  ==================================  ==================================
verdict                        SIGNOFF PASS, 29 passed             SIGNOFF PASS, 29 passed
setup slack                    +0.195 ns (+0.237 ns)               +0.210 ns (+0.239 ns)
hold slack                     +0.096 ns (+0.087 ns)               +0.090 ns (+0.060 ns)
clock latency, skew            2.11 ns, 0.329 ns                   2.40 ns, 0.368 ns
port skew, clock slew          0.184 ns, 79 ps (77 ps)             0.217 ns, 63 ps (180 ps, failed)
power at full load             98.8 mW (29.2 mW macros)            133.0 mW (42.8 mW macros)
static IR drop                 7.29 mV (0.61%)                     9.76 mV (0.81%)
placed cells                   119,843 (91,108 logic cells)        176,978 (130,165 logic cells)
registers                      15,660                              21,909
synthesized cells              98,674                              142,281
utilization after routing      64.5%                               66.3%
wire length                    9.66 m, 988,065 vias                12.31 m, 1,389,375 vias
global-route overflow          73 tracks                           36 tracks
peak hits per 1000 cycles      2000 (goal 1950)                    4000 (goal 3900)
hit latency                    7 cycles                            7 cycles
mutants, all and control       90% and 85% (86.7%, 85%)            86.7% and 85% (83.3%, 85%)
the same, main bench alone     86.7% and 80% (83.3%, 75%)          73.3% and 65% (70.0%, 60%)
one port, own checks           53.3% (53.8%)                       38.6% (38.7%)
=============================  ==================================  ==================================

Figures in brackets are signoff-11's. The base's sign-off run listed thirteen
engine runs, before ``bist_tap_reset`` was added; its mutant counts are those of
run function-12, with the same list.

Open
----

- The base's one-port ratio, 53.3% against 40% (``one_port_ratio``), with its
  cause, the placement of the checkpoint controller's ungated registers, not
  mended.
- The derivative's release bars on the mutant check by the main bench alone,
  22 of 30 and 13 of 20 against 26 and 14 (``quad_release_mutants``).
- The handshake review's three low findings (doc/design_review.rst, section
  Sixth review): a run left going by a TAP reset that ends within about three
  ``jtag_tck`` cycles of the release shows no result, ``rst_n`` at the TAP's
  copy can tear the status, and a run can be copied twice if its running level
  reaches the TAP a ``clk`` period after its acknowledge. Each needs the RTL and
  both layouts changed again.
- The kit's extra DRC rules were not run on either GDS of this run.
- The survivors of both mutant checks are reasoned about, not proved.
- The control clock balance's shorter cells were not tried on signoff-11's
  derivative netlist, whose case they were made for.

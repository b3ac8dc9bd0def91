signoff-3: the whole sign-off run on route-6
============================================

The layout of route-6, the flow as committed, was signed off in every mode and
at every corner (``signoff run signoff/asyut_l2.toml --record -j 4``) in about
90 minutes on four threads. Every failing item is listed in signoff/pending,
so the verdict is SIGNOFF OPEN::

   PASS  electrical   28 of 28 items passed, 1658 s
   PASS  slack        60 of 60 items passed, 1671 s
   PASS  lvs          12 of 12 items passed, 2833 s
   PASS  ir           2 of 2 items passed, 3342 s
   PASS  gatesim      22 of 22 items passed, 4350 s
   PASS  drc          3 of 3 items passed, 4679 s
   PASS  routing      6 of 6 items passed, 4767 s
   OPEN  clocks       28 of 30 items passed, 5125 s
           fail port_skew/func/slow_1p08V_125C/clk: 0.72273 ns (at most 0.5),
           g_pipe[0].u_pipe.u_miss_engine.state[4]$_DFF_PP0_/CLK at 1.211, mean 1.934; 4 of 15469 port registers over
           fail port_skew/mbist/slow_1p08V_125C/clk: 0.55502 ns (at most 0.5),
           u_ckpt_ctrl.apply_commit$_DFF_PP0_/CLK at 1.379, mean 1.934; 1 of 1383 port registers over
   PASS  mutants      2 of 2 items passed, 5368 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN asyut_l2 (not signed off): 27 passed; open: clocks, goals

Figures
-------

=============================  ==============================================  ==========================
Figure                         signoff-3                                       signoff-2
=============================  ==============================================  ==========================
setup slack                    +0.149 ns (func and mbist, slow)                +0.036 ns
hold slack                     +0.086 ns, every mode and corner met            +0.026 ns
clock latency, skew            2.38 ns at slow, skew 1.224 ns, port skew       2.27 ns, 0.478 ns,
                               0.723 ns                                        0.342 ns
clock slew at registers        97 ps at the typical corner                     106 ps
power at full load             156.5 mW (127.3 mW cells, 29.2 mW macros)       162.4 mW
static IR drop                 0.84% (10.0 mV) on each rail, limit 1.6%        0.89%
placed cells                   130,875 (94,694 logic cells)                    124,890
wire length                    9.94 m, 1,019,657 vias, no router violation     9.98 m
DRC and LVS                    no marker, every pin on its net                 the same
bench on the final netlist     22 of 22, ``test=reset`` included               21 of 22
coverage, mutants              100% of lines and branches, 90% and 75%         100%, 90% and 80%
=============================  ==============================================  ==========================

The clock skew and latency now include the registers that the flow clocks
early, which sit up to 0.72 ns ahead of the mean. The 6,000 more placed cells
are the hold buffers and the repairs of routes 5 and 6. The IR limit of 1.6% is
the requirements' 2% at 1.25 times the full-load power, with each rail fed at
its five TopMetal1 pins. The block is one level, so this timing is already
flat. The run used the pending list of that time, whose port skew rows named
routes 7 and 8 in a shorter form. The mutants check draws its mutants afresh
in each run, so the control figure moved from 16 to 15 of 20 against a bar of
14.

Open items
----------

- clocks: two port registers lie more than 0.5 ns ahead of their clock's mean
  (see :doc:`route-5`). Bounding the early launch left setup 0.08 ns short in
  the router's reading. Holding ``scan_en`` at 0 in the functional mode's
  constraints would leave only the real port registers under the limit, and
  the flow could then bound those alone. That is not tried yet.
- goals: the peak throughput is 2000 hits per 1000 cycles with two
  pipelines, against 3900.

``runs/signoff.csv`` holds the run's main figures, as ``--record`` wrote
them, for the sign-off command's record check.

signoff-5: the whole sign-off run on route-14
============================================

The layout of route-14, the flow as committed, was signed off in every mode and
at every corner (``signoff run signoff/asyut_l2.toml --record -j 4``), which
also renewed ``runs/signoff.csv`` with its figures. The lines that decide the
verdict::

   PASS  slack        60 of 60 items passed, 1604 s
   PASS  lvs          12 of 12 items passed, 3743 s
   PASS  power        5 of 5 items passed, 3871 s
   PASS  drc          3 of 3 items passed, 3996 s
   PASS  ir           2 of 2 items passed, 4639 s
   PASS  clocks       30 of 30 items passed, 4878 s
   PASS  routing      6 of 6 items passed, 5086 s
   PASS  gatesim      22 of 22 items passed, 5110 s
   PASS  mutants      2 of 2 items passed, 5666 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS asyut_l2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first whole run on route-12 (signoff-4, started by ``make signoff``) was
stopped once sign-off's timing of the same layout (run timing-5) had shown the
port skew miss of one scan-chain head. Its own checks passed, except the power breakdown, which then refused
the router's antenna diodes and was mended in commit 55b021e, and the
sign-off checks that had finished by then passed.

Figures
-------

==========================  =====================================  ====================
Figure                      signoff-5                              signoff-3
==========================  =====================================  ====================
setup slack                 +0.204 ns                              +0.149 ns
hold slack                  +0.090 ns                              +0.086 ns
clock latency               2.21 ns at the slow corner             2.38 ns
clock skew, port skew       0.432 ns, 0.314 ns                     1.224 ns, 0.723 ns
clock slew at registers     82 ps at the typical corner            97 ps
power at full load          137.6 mW (108.3 cells, 29.2 macros)    156.5 mW
static IR drop              0.82% (9.9 mV), limit 1.6%             0.84%
placed cells                119,909 (91,687 logic cells)           130,875
wire length                 9.65 m, 955,200 vias                   9.94 m
mutants, all and control    90% and 85%                            90% and 75%
==========================  =====================================  ====================

The mutants check drew three survivors of the 30 and three of the 20 in control logic. Five are those that tb/README.rst reasons to change nothing at the ports. The new one (number 1) holds the syndrome term of the merged code at 0 in pipeline 1 for some bits of a half, which the bench's merge cases, with their errors on four data bits only, do not reach. The bench now sweeps the error over all 64 data bits (tb/README.rst).

Open items
----------

- one_port_ratio, the project's own row: 68.8% against 40% (run measure-12 on
  route-12, runs/power-1.rst).
- Global routing leaves 78 tracks over the adjusted capacity on its last pass,
  with free tracks on every such edge (runs/route-9.rst).

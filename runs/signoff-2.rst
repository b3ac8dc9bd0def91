signoff-2: the whole sign-off run on route-4
============================================

The layout of route-4, the flow as committed, was signed off in every mode
and at every corner (``signoff run signoff/asyut_l2.toml --record -j 4``) in
about 95 minutes on four threads. Every failing item is listed in
signoff/pending, so the verdict is SIGNOFF OPEN::

   PASS  structure    7 of 7 items passed, 104 s
   PASS  antenna      1 of 1 items passed, 481 s
   OPEN  electrical   25 of 28 items passed, 1680 s
   PASS  slack        60 of 60 items passed, 1694 s
   PASS  lvs          12 of 12 items passed, 2825 s
   PASS  drc          3 of 3 items passed, 4238 s
   PASS  ir           2 of 2 items passed, 4584 s
   OPEN  gatesim      21 of 22 items passed, 4748 s
   PASS  routing      6 of 6 items passed, 4848 s
   PASS  mutants      2 of 2 items passed, 5366 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN asyut_l2 (not signed off): 26 passed; open: gatesim, electrical, goals

Figures
-------

=============================  ==============================================
Figure                         signoff-2
=============================  ==============================================
setup slack                    +0.036 ns (func and mbist, slow), +1.256 ns in shift
hold slack                     +0.026 ns (shift, fast), every mode and corner met
clock latency, skew            2.27 ns at slow, skew 0.478 ns, port skew 0.342 ns
clock slew at registers        106 ps at the typical corner
power at full load             162.4 mW (133.1 mW cells, 29.2 mW macros)
static IR drop                 0.89% (10.7 mV) on each rail, limit 1.6%
placed cells                   124,890 (94,694 logic cells), 65.6% utilization
wire length                    9.98 m, 1,000,961 vias, no router violation
DRC and LVS                    no marker, every pin on its net
coverage, mutants              100% of lines and branches, 27 of 30 and 16 of 20
=============================  ==============================================

The IR limit of 1.6% is the requirements' 2% at 1.25 times the full-load
power, since static drop scales with current, with each rail fed at its five
TopMetal1 pins. The block is one level, so this timing is already flat.

Open items
----------

- electrical: one gate output (``_122953_``) drives 304.8 fF against its
  limit of 300 fF at the slow corner, in all three modes. The routed repair
  loop left it.
- gatesim: the routed netlist fails ``test=reset`` from every start. The
  cause and a fix that passes are in :doc:`scanfix-1`.
- goals: the peak throughput is 2000 hits per 1000 cycles with two
  pipelines, against 3900.

``runs/signoff.csv`` holds the run's main figures, as ``--record`` wrote
them, for the sign-off command's record check.

signoff-1: the first whole sign-off run
=======================================

The layout of run route-2 was signed off in every mode and at every corner
(``signoff run signoff/asyut_l2.toml --record -j 4``), in 84 minutes on four
threads. Route-2 is route-1 with the changes listed there: sign-off's
extraction rules, slow-corner wire estimates, the macros' buffers hung on
free nets of the tree's own polarity, an advance aimed at 0.25 ns, buffers on
bare inputs and the routed ECO stage. The verdict was SIGNOFF FAIL::

   PASS  lvs          12 of 12 items passed, 3116 s
   PASS  drc          3 of 3 items passed, 4675 s
   PASS  ir           2 of 2 items passed, 4372 s
   PASS  routing      6 of 6 items passed, 4394 s
   PASS  power        5 of 5 items passed, 3648 s
   PASS  clocks       30 of 30 items passed, 3483 s
   PASS  mutants      2 of 2 items passed, 4998 s
   FAIL  structure    4 of 6 items passed, 89 s
   FAIL  antenna      0 of 1 items passed, 636 s
   FAIL  electrical   27 of 28 items passed, 1131 s
   FAIL  slack        57 of 60 items passed, 1198 s
   FAIL  gatesim      21 of 22 items passed, 4457 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL asyut_l2 (not signed off): 23 passed; failed: gatesim, structure, antenna, slack, electrical; open: goals

Figures
-------

=============================  ==============================================
Figure                         signoff-1
=============================  ==============================================
setup slack, slow              -0.245 ns in func and mbist, +1.449 ns in shift
hold slack                     -0.0001 ns in shift at the fast corner, else met
clock latency, skew            2.25 ns at slow, skew 0.457 ns, port skew 0.330 ns
clock slew at registers        63 ps at the typical corner
power at full load             162.2 mW (cells 133.0 mW, macros 29.2 mW)
static IR drop                 0.89% (10.7 mV) on each rail, limit 1.6%
placed cells                   124,771 (94,694 logic cells), 65.6% utilization
wire length                    10.0 m, no TopMetal2, no router violation
DRC and LVS                    no marker, every pin on its net
=============================  ==============================================

The IR limit of 1.6% is the requirements' 2% at 1.25 times the full-load
power, since static drop scales with current. Sign-off fed each rail at the
five TopMetal1 pins of the plan.

Failures and their causes
-------------------------

- structure: 52 constant outputs and 29 unread inputs that the interface
  specification fixes (line-aligned AXI addresses, fixed burst fields, OKAY
  responses, byte offsets). They are now allowed by name, each with its
  reason.
- antenna: one net into a tag macro's BIST address pin, at a ratio of 217
  against 200, which the router's own check passed. The ECO stage now repairs
  antennas with a fifth of margin.
- electrical: ``scan_in[4]`` reached a flop directly, since a repair after
  the tree had removed its port buffer. Port buffers are now held.
- slack: 12 endpoints in func and mbist missed by up to 0.245 ns, from the
  control registers' injection value into the data macros. The control
  clock's tree behind the clock mux reached its registers 1.67 ns before the
  core clock's (0.58 ns against 2.25 ns at slow), so hold repair had padded
  these paths with delay cells, which then cost setup.
- gatesim: the routed netlist failed the run ``test=reset`` from every start
  (watchdog after 20,001 cycles). After the resets in scan mode a load's fill
  came back but the port's request stayed outstanding. The synthesized
  netlist passed, and the cause was not found in this session.

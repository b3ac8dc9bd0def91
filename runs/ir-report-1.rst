ir-report-1: the final report's grid analysis against the drop measurement
===========================================================================

The flow's final report (the 6_report stage) solves each supply rail of the
final layout on its own. On release-1's layout it read 34.9 mV (2.91%) on VDD
and 37.5 mV (3.13%) on VSS at 214 mW, where ``make ir-drop`` read 9.78 mV and
10.01 mV at 140.1 mW and sign-off 9.67 mV and 9.89 mV at 137.6 mW. Per
milliwatt the report read 2.3 to 2.5 times the others. Run ir-report-1 solved
the same grid again in the router, on a copy of release-1's database with its
SDC and parasitics, changing one input at a time, and then ran the report step
itself (``do-6_report``) on a copy of release-1's ``6_1_fill.odb`` before and
after the change below.

Cause
-----

The sources were never the difference. The report feeds each rail through
the block's supply pins, which are the five TopMetal1 taps. With the tap file
that ``make ir-drop`` writes, or with any generated source type, the solver
gave the same voltage at every pin to the last digit.

The report's inputs differed from the measurement's in three ways:

- Resistances. The report's session sources ``setRC.tcl``, and the solver
  takes the layer values of its corner from it. Those values are fitted to
  signal wires: Metal1 at 1.37 ohm a square (the kit LEF gives 0.135), Metal2
  to Metal5 at 0.51 to 0.13 (0.103), and every via at a tenth of the LEF's cut
  resistance (2 ohm for Via1 to Via4). The measurement and sign-off take the
  LEF's values.
- Corner. The report solves at the session's first corner, the slow one, with
  the slow Liberty's powers at a 1.2 V supply.
- Activity. The report draws each cell's power under the timer's default
  activity, 214 mW at the slow corner and 257 mW at the typical one, where the
  full load's window draws 140.1 mW.

Changed one at a time from the report as released (worst drop, mV):

==============================================  =======  =======  ========
Input changed                                   VDD      VSS      Power
==============================================  =======  =======  ========
none, the report as released                    34.90    37.51    213.7 mW
sources from the tap file, or generated         34.90    37.51    213.7 mW
kit LEF resistances                             24.59    24.54    213.7 mW
typical Liberty                                 42.88    45.91    256.6 mW
full-load activity, the router's power          12.95    12.88    91.4 mW
the measurement's parasitics                    34.75    37.39    212.7 mW
==============================================  =======  =======  ========

Taken in turn toward the measurement's inputs:

====================================================  =======  =======  ========
Inputs                                                VDD      VSS      Power
====================================================  =======  =======  ========
the report as released                                34.90    37.51    213.7 mW
kit LEF resistances                                   24.59    24.54    213.7 mW
and typical Liberty                                   30.11    30.04    256.6 mW
and full-load activity, the router's power            11.35    10.42    113.5 mW
kit resistances and the full-load instance powers     14.91    14.59    140.1 mW
the same inputs in ``make ir-drop``'s solver          9.78     10.01    140.1 mW
====================================================  =======  =======  ========

In log terms the factor of 3.57 on VDD (3.75 on VSS) between the report and
the measurement splits into the power level, 213.7 mW against 140.1 mW, 33%
(32%), the resistances 28% (32%), the spread of the load over the die 6% (7%)
and the two solvers 33% (29%). Within the power level, the typical corner
raises the default activity's power by a fifth and the full-load activity
lowers it by almost half. The measurement's parasitics move the report by
0.4%.

Two differences between the tools remain, and neither was resolved:

- From the same SAIF at the typical corner, the router's timer gives 113.0 mW
  where the power measurement gives 140.1 mW. Register internal power differs
  (35.7 mW against 62.9 mW); the clock, combinational and macro groups agree
  within 1%. Sign-off's own power, 137.6 mW, is near the measurement's.
- With the same grid, sources, resistances and instance powers, the router's
  solver reads 14.91 mV and 14.59 mV where ``make ir-drop``'s reads 9.78 mV and
  10.01 mV.

Solver difference
-----------------

On small test layouts (a 200 um Metal1 rail 0.44 um and 2.2 um wide, a
Metal2 strap with one and with four Via1 cuts, a Via1 to Via3 stack under a
Metal4 strap) both solvers came within 3% of the hand figure. On a copy of the rail
under release-1's worst pin (``FILLER_21_6270``, rail from 2758.56 um to
3060 um at y = 90.72 um, stacks at 2941.08, 2991.08 and 3041.08 um, fed at the
stacks' Metal4) with 10 mA in that cell, both read 101 to 102 mV against a hand
figure of 100.6 mV. With the rail covered by unpowered ``sg13g2_sdfrbpq_1``
cells, the router still read 102 mV and OpenROAD 69 mV.

On the whole layout, with 10 mA in that cell alone:

============================================  ===========  ==========
Cells in the layout                           Router       OpenROAD
============================================  ===========  ==========
all                                           113 mV       62.3 mV
fill cells removed                            not run      62.3 mV
logic cells removed                           not run      112 mV
all cells removed but the one                 113 mV       111 mV
============================================  ===========  ==========

OpenROAD therefore behaves as if the rail under each cell's supply pin, which
spans the cell's width, were lossless, although the pin adds no metal beside the
rail. With every logic cell replaced by a one-site filler at its origin
carrying the cell's full-load power, OpenROAD read 10.97 mV on VDD and
11.24 mV on VSS, 12% above its reading with the real cells. The rest of the
gap, 36% on VDD and 30% on VSS, is spread over the whole die (the router reads
1.2 to 1.7 times OpenROAD's drop at the fill cells, by region), and its cause
was not found. The two solvers also differ at the SRAM macros: the router
reads 1.3 to 2.7 times OpenROAD's drop at the macros' supply pins, and the
victim buffer's data macro alone drawing 10 mA read 2.55 mV in the router and
1.66 mV in OpenROAD.

Fix
---

``flow/hooks/pre_final_report.tcl``, which ``make final`` passes to the
report step as ``PRE_FINAL_REPORT_TCL``, gives every corner of the report's session the kit LEF's
sheet and cut resistances and every instance its full-load power from the
power measurement's instance report, which ``make final`` names in
``FINAL_POWER_REPORT``. The sources stay the supply pins. The database, DEF,
netlist and parasitics that the stage writes were byte for byte the same with
and without the hook, and the stage's metrics differed only in the grid
figures. The hook is an input of the final stage.

The instance report comes from a simulation of the final netlist, so on a new
layout it is missing or belongs to another netlist. The hook then leaves the
drop out of the report and says why. It did so on a missing file and on a
copy of release-1's report without its first instance:

::

   static drop: not analysed, .../no-such.instances.json is missing (make power-loads writes it)
   static drop: not analysed, .../stale.instances.json lists 552935 instances and matches 552935 of the layout's, 1 without a power
   IR drop analysis for power nets is skipped because PWR_NETS_VOLTAGES is undefined

The report step's log before (release-1, lines 35 to 57)::

   Net              : VDD
   Corner           : slow
   Total power      : 2.14e-01 W
   Worstcase IR drop: 3.49e-02 V
   Percentage drop  : 2.91 %
   Net              : VSS
   Worstcase IR drop: 3.75e-02 V
   Percentage drop  : 3.13 %

and after (ir-report-1)::

   static drop: 552936 instances at 140.08 mW from .../full_load.instances.json, kit sheet and cut resistances, supply pins as sources
   Net              : VDD
   Corner           : slow
   Total power      : 1.40e-01 W
   Average IR drop  : 8.46e-03 V
   Worstcase IR drop: 1.49e-02 V
   Percentage drop  : 1.24 %
   Net              : VSS
   Total power      : 1.40e-01 W
   Average IR drop  : 7.92e-03 V
   Worstcase IR drop: 1.46e-02 V
   Percentage drop  : 1.22 %

The corner named in the report is the session's. With the instance powers
given, the slow and typical sessions read the same drop (14.91 mV).

=====================  ===================  ===================  ===================  ==================
Figure                 report, release-1    report, ir-report-1  ``make ir-drop``     sign-off
=====================  ===================  ===================  ===================  ==================
power                  213.7 mW             140.1 mW             140.1 mW             137.6 mW
VDD at the load        34.90 mV, 2.91%      14.91 mV, 1.24%      9.78 mV, 0.82%       9.67 mV, 0.81%
VSS at the load        37.51 mV, 3.13%      14.59 mV, 1.22%      10.01 mV, 0.83%      9.89 mV, 0.82%
VDD at 1.25 times      not comparable       18.64 mV, 1.55%      12.23 mV, 1.02%      not read
VSS at 1.25 times      not comparable       18.24 mV, 1.52%      12.51 mV, 1.04%      not read
=====================  ===================  ===================  ===================  ==================

The limit is 24 mV on each rail at 1.25 times the full load. The block meets
it in every reading above but the report as released, whose inputs were not
the block's. In the router's reading it uses 78% of the limit on VDD and 76% on
VSS, against 51% and 52% in ``make ir-drop``'s, and leaves 5.36 mV and
5.76 mV to the chip.

Not checked
-----------

- The cause of the 30% to 36% between the solvers that the cells' pins do
  not explain, and which solver models the macros' supply pins better.
- Why the router's timer gives 35.7 mW of register internal power where the
  power measurement gives 62.9 mW from the same activity.
- A flow run with the hook. Only the report step ran, on copies of
  release-1's database.
- The hook's report in a ``make signoff`` run. There the final stage runs
  before ``make power-loads``, so its log leaves the drop out.
- The drop at the slow corner, the current of each tap, and the kit's via
  resistances themselves.

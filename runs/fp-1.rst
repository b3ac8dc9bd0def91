fp-1: power grid without a vertical layer under Metal5
=======================================================

The first grid had Metal1 rails, Metal5 straps running east to west and
TopMetal1 straps running north to south, with vias from the rails straight to
TopMetal1. The grid generator stopped with PDN-0179: it joins each layer to the
next one of its grid, and Metal1 and Metal5 run the same way, so every rail
was left as an unconnected channel (PDN-0178 on all 662 rails).

Without the Metal5 straps the same grid was built, but the plan needs Metal5
over the core to carry current between the TopMetal1 straps and to reach the
macros. Thin Metal4 straps (1.6 um at 25 um) were added between the rails and
Metal5, and the vias now run Metal1 to Metal4, Metal4 to Metal5 and Metal5 to
TopMetal1. The grid was then built, and ``check_power_grid`` found every shape
of VDD and VSS connected.

=====================  =================  ==========================
Grid                   Result             Connected shapes
=====================  =================  ==========================
M1, M5, TM1            PDN-0179           none
M1, TM1                built              yes, but no Metal5
M1, M4, M5, TM1        built              yes
=====================  =================  ==========================

The Metal4 straps take about 6% of the Metal4 tracks in the core. Over the
macros they are cut, and each macro gets its own Metal5 pairs at a 15 um pitch.

The grid also makes a pin at every TopMetal1 strap end on the die edge. These
were removed in place-2, so that the five taps of each rail are the block's
only supply pins.

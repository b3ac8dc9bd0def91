drc-extra-1: the kit's extra design rules
=========================================

Sign-off's configuration leaves the kit's extra DRC rules out
(``[decks] extra_rules = false``), as a release of over 10,000 cells does, so
they had never run on this block. ``make drc-extra`` runs sign-off's drc check
once with them on, from a copy of the configuration that turns them on, in its
own output folder. The kit's deck for them runs flat on one core.

Two runs were started in this session:

==================  ==================================  =========================================  ==========================
Run                 GDS                                 Time                                       Result
==================  ==================================  =========================================  ==========================
drc-extra-1 (a)     release 1.0 (run release-1)         stopped after 85 minutes of the deck       none
drc-extra-1 (b)     route-17                            4 h 20 min of one core, not ended          none
==================  ==================================  =========================================  ==========================

The first was stopped to give memory to the whole sign-off run signoff-7,
after signoff-6 had been killed by the kernel with both extra-rule runs beside
it (each took 5 to 9 GB). The second was still running when the work of the
session had to land, and a landing ends every run. Neither gave a marker count,
so the extra rules remain unchecked on this block.

The deck took far longer than sign-off's note of over an hour for a 3 mm by
3 mm die. The next attempt runs it alone on the release GDS, started first in a
session, with nothing else that needs much memory beside it.

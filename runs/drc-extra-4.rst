drc-extra-4: the kit's extra design rules on release 1.1's GDS
==============================================================

Run drc-extra-4 is sign-off's drc check with the kit's extra rules on, on the
GDS of run release-2 (release 1.1, commit 3ac3db0), in the release clone's own
build, started first in the session at 23:16 UTC on 2026-12-25 with an empty
``HOME``::

   signoff run build/signoff/asyut_l2-extra.toml --only drc -j 12 --out build/signoff/drc-extra-4

``asyut_l2-extra.toml`` is the copy of the configuration that ``make
drc-extra`` writes, with ``extra_rules = true``. The command is ``make
drc-extra`` with ``DRC_EXTRA_JOBS = 12`` and its own output folder; drc-extra-1
and drc-extra-3 had run it with one job.

How the command ran the rules
-----------------------------

Sign-off 1.6d splits the kit's deck of 272 extra rules into six parts and runs
each part flat on one core, and runs the main rules in three more parts (front
end, wells, back end). With 12 jobs it kept four parts running side by side,
about 20 GB with its own process (5 GB); the deck's own log goes to
``/dev/null``, so a part's progress can't be read until it ends. With one job,
as in drc-extra-1 and drc-extra-3 (the same version of the command), it ran the
whole deck of extra rules as one flat process on one core, which gave nothing
in 4 h 20 min and 5 h 6 min.

Results
-------

Each part's time is the deck's own figure from its log in
``build/signoff/drc-extra-4/drc``; markers are the items of its report.

=========  ============================================================  ==============  ========
Part       Rules                                                         Time            Markers
=========  ============================================================  ==============  ========
extra1     LU.a                                                          2,274 s         0
extra2     LU.d                                                          3,266 s         0
extra3     LU.d1                                                         3,200 s         0
extra5     88 back-end rules: Metal1 to Metal5 enclosure, endcap and     1,982 s         0
           area, metal fill, slits, via enclosures
extra0     179 front-end and device rules: wells, buried layer, Activ    17,987 s        0
           and gate fill, thick oxide, pSD, nSDB, EXTB, salicide,
           contacts, bipolar, resistors, isolated NMOS, pads, seal
           ring, MIM, LBE
extra4     LU.c, LU.c1                                                   17,295 s        0
front      the main rules' front end                                     1,474 s         0
wells      the main rules' wells                                         1,481 s         0
back       the main rules' back end                                      1,451 s         0
=========  ============================================================  ==============  ========

Outcome
-------

The run ended at 04:34 UTC on 2026-12-26, 5 h 18 min after its start, with the
drc check passed::

   PASS  drc          3 of 3 items passed, 19069 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x16_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
   SIGNOFF PARTIAL asyut_l2 (not signed off): 1 passed; not run: lock, design, ...

Every one of the 272 extra rules ran on release 1.1's GDS, and none, nor any of
the main rules, gave a marker: every report in ``build/signoff/drc-extra-4/drc``
holds no item. There was no marker to mend. The note on density is the same as
in every sign-off run of the block (the configuration leaves the kit's density
rules out); the SRAM macros are the kit's and are checked at their pins.

Sign-off's note gives over an hour for the extra rules on a 3 mm by 3 mm die;
on this 5.92 mm2 block parts extra0 and extra4 took 5 h 0 min and 4 h 48 min of
one core each (extra4 grows each tie's contacts inside its Activ in steps of
0.21 um up to 6 um over the whole flat layout). A new run needs a session of its
own, started first, with ``make drc-extra`` (12 jobs).

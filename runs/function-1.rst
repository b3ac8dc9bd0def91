function-1: the function checks and the other sign-off groups run so far
=========================================================================

The sign-off command's function checks were run on commit ff85da8 with
``--only lock,design,bench,mutants``, the set that the landing check now runs.
The gatesim and crossings checks were run once each on the ci-2 netlists and
layout, and early sign-off on the ci-2 placed DEF. No whole sign-off run has
been made, since the layout is not routed.

Report lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 73 s
    PASS  mutants      2 of 2 items passed, 469 s
            all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
            control: 70 % (at least 70), 14 of 20 caught
    figures: bench_hit_latency_cycles=7 bench_peak_hits_per_kcycle=2000 rtl_simulation_s=6

    PASS  gatesim      22 of 22 items passed, 412 s
    PASS  crossings    12 of 12 items passed, 77 s
    early: lock pass, sdc pass, constrained pass, exceptions pass, placement n/a -> SIGNOFF PARTIAL

The control bar is met with no mutant to spare, so another draw (``--seed``)
may fail it. The survivors left are listed in tb/README.rst: a store-hit way
select in one bank's line state, the correction of words read back from the
victim buffer (no port stimulus reaches it, since words are corrected before
they enter the buffer), a BIST write enable that only a failing cell would
show, the BIST start acknowledge, a victim-buffer reservation race, and extra
macro reads or tag-write pins that no output uses.

Unchecked: coverage, size, equiv, rtl, structure, the layout and deck groups,
timing with a clock tree, power and IR drop.

quad-signoff-1: the sign-off command's whole run on the derivative
==================================================================

Run quad-signoff-1 is the sign-off command's whole run on the derivative's
first layout (quad-route-2, byte for byte quad-route-1 at every stage), in the
project's build, with four jobs and ``patience = 4``::

   signoff run signoff/asyut_l2_quad.toml -j 4 --record --out build/signoff/quad-signoff-1

It started at 06:29 UTC and ended at 08:46 UTC, 2 h 17 min. Read during the
run, its own process held about 19.5 GB, with two KLayout DRC parts of 4 to 5 GB
beside it, so two such runs can't share this machine's 47 GB. The configuration it read had the
main bench and the clock-gating bench; the engine testbench came later.

Verdict
-------

::

   SIGNOFF FAIL asyut_l2_quad (not signed off): 28 passed; failed: mutants;
   not applicable: frozen, rebuilt, levels, faults, record
   FAIL  mutants  1 of 2 items passed
           fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)

Every other check passed: lock, design, size, structure, bench, equivalence,
placement, grid, coverage, crossings, power, antennas, drop, DRC (without the
kit's extra rules), macros, gate-level simulation (22 of 22 on the synthesized
and final netlists), LVS, parasitics, electrical, slack, corners, RTL check,
exceptions, constraints, clocks, SDC and goals (4000 hits per 1000 cycles
against at least 3900, and 7 cycles of hit latency against at most 7). The run
wrote the derivative's 22 figures to runs/signoff.csv under
``asyut_l2_quad``.

The mutant check's survivors are those of the function run quad-function-1.
The engine testbench answers seven of them, and with it the same check passes
on the derivative (run mutants-quad-2, 26 of 30 and 17 of 20), so a whole run
with the present configuration is still to be made.

Figures
-------

=======================================  ==============================
Figure                                   quad-signoff-1
=======================================  ==============================
setup, worst of all modes and corners    +0.310 ns (func, slow)
hold, worst of all modes and corners     +0.085 ns (func and shift, fast)
die                                      7,081,984 um2, 3357.6 x 2109.24 um
placed cells, utilization                174,613, 66.1%
wire, vias                               12.96 m, 1,356,410
power of the full load (typical)         134.5 mW, 42.8 mW of it macros
static drop at the full load             0.74% VDD (8.9 mV), 0.69% VSS
clock latency, skew, port skew, slew     2.77 ns, 0.384 ns, 0.242 ns, 113 ps
=======================================  ==============================

Worst paths at the slow corner (setup) and the fast corner (hold), mode
``func``; ``mbist`` reads the same, and ``shift`` +0.854 ns of setup::

   setup/func/slow   +0.310 ns  g_pipe[3].u_pipe.u_miss_engine.active -> g_pipe[3].u_pipe.u_miss_queue.request[317]
   hold/func/fast    +0.085 ns  jtag_tdi -> u_tap.instruction_shift[3]
   hold/func/slow    +0.277 ns  g_pipe[1].u_pipe.x_request[82] -> g_pipe[1].u_pipe.data_capture[95] (scan input)

Check times, cumulative from the start, for ``patience``: structure 177 s,
bench 593 s, equivalence 740 s, placement 1,533 s, grid 1,674 s, coverage
2,202 s, power 4,052 s, drop 4,651 s, DRC 5,226 s, LVS 5,295 s, slack 5,576 s,
RTL check 6,092 s, clocks and SDC 7,690 s, routing 7,951 s, then the mutants.
No check timed out at ``patience = 4``, which stays.

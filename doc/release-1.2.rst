Asyut-L2 release 1.2
====================

Release 1.2 of ``asyut_l2`` is commit 70c51d6. It adds a second configuration
of the same RTL, the derivative with four bank pipelines, which the chip team
can take in place of the base where it needs the higher peak throughput. The
base stays as released in release 1.1: its synthesized netlist, final DEF and
final netlist are byte for byte those of release-2. Every result below comes
from run release-3, ``make signoff`` started from a clean clone of that commit
with an empty build folder, placed beside the project's checkout so that
sign-off compared the locked limits of both configurations (runs/release-3.rst).
Later commits on the branch add this note, the run's record, documents and
pending rows, and changes to the clock-gating and engine testbenches that no
sign-off run of the release reads (below); none changes the design, its
constraints or its flow.

The two configurations
----------------------

==========================  ==============================  ==============================
                            Base                            Derivative
==========================  ==============================  ==============================
bank pipelines              2, each serving two banks       4, one per bank
selected by                 design.json                     designs/asyut_l2_quad.json
build folder                build/asyut_l2/base             build/asyut_l2/quad
sign-off configuration      signoff/asyut_l2.toml           signoff/asyut_l2_quad.toml
die                         3070.08 um by 1927.8 um         3357.6 um by 2109.24 um
peak hits per 1000 cycles   2000 (goal 1950)                4000 (goal 3900)
placed cells                120,882                         174,613
==========================  ==============================  ==============================

Both are the cell ``asyut_l2``, with the same ports, registers, behaviour at
the ports, clocks, modes, port budgets, resets and test access, so a chip holds
one of them. The derivative's design file adds one define, ``ASYUT_PIPELINES``,
which the top's ``PIPELINES`` default reads, and nothing else. Its outline was
derived by the plan's rule from its first synthesis and then frozen (plan,
section Derivative with four pipelines). With four pipelines one port carries a
quarter of every unit's traffic, and the one-port power ratio falls to 38.8%,
under the specification's 40%, which two pipelines could not reach.

What changed since release 1.1
------------------------------

- The pipeline count is chosen by a define in the design file, read by
  synthesis, the equivalence reference and every simulator file list.
- The derivative has its own outline, build folder, sign-off configuration and
  hand-off views. The two configurations share their modes, macros, crossings
  and allowances through signoff/asyut_l2_common.toml.
- An engine testbench (tests/engine) drives the miss engines' error paths, the
  copies that stand outside the banks and the miss order of one port in every
  bank. The sign-off command runs it as an extra bench of both configurations.
- ``make signoff`` builds both layouts side by side, runs each configuration's
  own checks and then the two sign-off runs one after the other. ``make
  handoff`` writes both sets of views, and the landing check runs both
  configurations through detailed routing side by side.

No RTL file changed in a way that reaches the base's netlist, and the six
locked bench sources are those of release 1.0.

Sign-off
--------

Both sign-off runs inside ``make signoff`` ended SIGNOFF PASS, each with 30
checks passed and ``lock`` compared against its own locked limits file:

- ``signoff run signoff/asyut_l2.toml -j 8``: ``SIGNOFF PASS asyut_l2: 30
  passed; not applicable: frozen, rebuilt, levels, faults``, in 53 minutes.
- ``signoff run signoff/asyut_l2_quad.toml -j 4``: ``SIGNOFF PASS
  asyut_l2_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults``,
  in 2 hours 5 minutes. It is the derivative's first whole run with the engine
  testbench.

The sign-off command's release run on the base, on the same build
(``signoff run signoff/asyut_l2.toml --release -j 8 --out
build/signoff/release-bars``, run release-bars-3, 15:48 to 16:50 UTC), ended
``SIGNOFF PASS asyut_l2: 30 passed``, with ``lock`` compared, nothing refused
and the report marked as a release. It left out the kit's extra rules, as a
release of over 10,000 cells does, and judged the mutants by the main bench
alone: 26 of 30 and 16 of 20, against bars of 26 and 14. The derivative's
release run has not run yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Derivative
   * - setup and hold slack, worst of every mode and corner
     - +0.194 ns, +0.088 ns
     - +0.310 ns, +0.085 ns
   * - clock latency, skew, port skew
     - 2.22 ns, 0.458 ns, 0.302 ns
     - 2.77 ns, 0.384 ns, 0.242 ns
   * - power at full load
     - 97.1 mW (29.2 mW macros)
     - 134.5 mW (42.8 mW macros)
   * - static IR drop at full load, limit 1.6%
     - 0.61% (7.32 mV)
     - 0.74% (8.90 mV)
   * - placed cells, registers
     - 120,882, 15,658
     - 174,613, 21,907
   * - die
     - 5,918,500 um2
     - 7,081,984 um2
   * - wire length
     - 9.60 m, 967,673 vias
     - 12.96 m, 1,356,410 vias
   * - bench, hit latency, peak hits per 1000 cycles
     - 11 of 11 runs, 7 cycles, 2000 (goal 1950)
     - 11 of 11 runs, 7 cycles, 4000 (goal 3900)
   * - coverage of lines and branches
     - 100%
     - 100%
   * - mutants, all and control, with the extra testbenches
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - the same by the main bench alone, which the release bars judge
     - 26 of 30, 16 of 20
     - 22 of 30, 13 of 20, under the bars of 26 and 14
   * - gate-level bench, DRC, LVS, antennas
     - 22 of 22 runs, clean
     - 22 of 22 runs, clean

The derivative's locked limits have no die-area goal yet. Its die was derived
at its first placement and frozen, and sign-off reads 7,081,984 um2
(3357.6 um by 2109.24 um). The worst path of each mode is in
runs/release-3.rst, section Worst paths.

Own checks
----------

Every own check of the base ran on both configurations in release-3, each
with its fault case, and every fault case was caught (runs/release-3.rst,
section Own checks). The one failure of ``make signoff`` is the base's
``power-loads`` target, which fails while its one-port ratio misses 40%.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Base
     - Derivative
   * - Standard-cell power at full load (typical corner)
     - 66.951 mW
     - 90.750 mW
   * - Idle, under 15% of full load
     - 7.3%, met
     - 5.8%, met
   * - One port hitting every cycle, under 40% of full load
     - 54.0%, missed
     - 38.8%, met
   * - Flops behind clock gates, at least 90%
     - 96.5% (15,114 of 15,658)
     - 97.5% (21,353 of 21,907)
   * - Static drop at 1.25 times full load, 2% on each rail
     - 0.78% on VDD, 0.62% on VSS
     - 0.95% on VDD, 0.89% on VSS
   * - Routed timing, worst of every mode and corner
     - setup +0.172 ns, hold +0.068 ns
     - setup +0.255 ns, hold +0.069 ns
   * - Scan flush at 25 MHz
     - 8 chains of 1,947 or 1,948 flops
     - 8 chains of 2,728 or 2,729 flops
   * - Four-state reset, BIST through the TAP, equivalence
     - 18 outputs known, 21 macros pass, equivalent
     - the same
   * - TopMetal2 spacing, hand-off pin check
     - no TopMetal2, 1,086 pins agree
     - the same

Changes after the release commit
--------------------------------

- The engine testbench's notes record its two ``ckpt_error`` checks seen
  failing, each on a change of its own in a scratch copy of the RTL.
- The clock-gating testbench's contract build reaches each way's pins by
  upward names, so it builds with four pipelines as well (run gating-quad-1).
  The sign-off command runs its ports-only build, which did not change.
- ``make gating-faults`` fails a fault copy whose runs end without a verdict,
  where it had counted them as caught (run gating-faults-2).
- Two RTL faults of this release are mended in both configurations: a commit
  raised just after an uncorrectable error on Speculative data completed
  instead of failing, and a core reset alone replaced the BIST result held in
  the TAP (commits d69a12c and b1b9ac0, interface specification, sections
  Checkpoint handshake and Test access and memory BIST). The engine testbench
  has four runs that fail on this release's RTL. Both configurations were laid
  out and signed off again in run signoff-9 (runs/signoff-9.rst), so their
  netlists, layouts and figures on the branch are no longer this release's.
- The layout reads copies of the kit's SRAM LEFs in which a pin whose gate
  area is given on Metal3 alone has it on every layer, so that the router's
  antenna repair protects those pins as sign-off's antenna check counts them
  (commit 76b8512), and the engine testbench's ``inject_rearm`` run catches
  the derivative's mutant 4 (commit 2726a33). Both configurations were laid
  out and signed off again in run signoff-10 (runs/signoff-10.rst).
- A core reset alone could leave the TAP's BIST request high for good when
  ``jtag_tck`` ran slower than about 18 MHz. The ``clk`` side of the BIST
  handshake now takes its reset from ``jtag_trst_n`` and keeps its state
  through ``rst_n``, and the TAP takes every change of the done toggle as a
  result again (commit 06c97a3). The engine testbench's
  ``bist_reset_handshake`` fails on this release's RTL and passes on the
  mended one. The reset synchronizers' scan bypass is a mux cell (commit
  711e84e). Both configurations were laid out again in run signoff-11
  (runs/signoff-11.rst): the base signed off, and the derivative's mutant
  check, one survivor short of its bar, is listed as
  ``asyut_l2_quad:mutants:all``.
- The reset that signoff-11 gave the ``clk`` side of the BIST handshake only
  set power-up values, and its mutant survived. The handshake is now
  four-phase, with no reset on its ``clk`` side, and the TAP takes the result of
  a run left going by a TAP reset at the fall of the engine's running level
  (commit e6313fe). A ``rst_n`` that abandons such a run now leaves done high
  with passed, refused and the fail map at 0, as the interface specification
  gives, where this release's RTL showed no result (the engine testbench's
  ``bist_tap_reset``). The control clock's balance in the clock-tree stage
  steps down to shorter delay cells, and its port-skew step moves registers
  only onto nets that a clock buffer drives (commit 87d2a79). Both
  configurations were laid out and signed off again in run signoff-12
  (runs/signoff-12.rst).

Pending rows
------------

``signoff/pending`` holds the project's own rows:

- ``one_port_ratio``: the base's one-port ratio, 54.0% against 40% in
  release-2 and release-3 (53.3% in signoff-12). With two pipelines the floor
  is about 46%.
- ``quad_release_mutants``: the derivative's mutant check by the main bench
  alone, 22 of 30 and 13 of 20 against 26 and 14. The check passes with the
  clock-gating and engine testbenches, which a release does not count, and the
  main bench is locked.
- ``quad_bench_reset``: the locked bench's ``reset`` run fails on the
  derivative in the four-state simulator. The bench reads WRITEBACKS while the
  victims that its last commit released still drain (tb/README.rst, section
  What the bench does not check). The sign-off command's bench check, in
  Verilator, passes it.

Neither derivative row has a sign-off key, because the ordinary sign-off run
passes both checks and the command refuses a row under which nothing fails.

Open
----

- The derivative's ``--release`` run on release-3's build, which is expected
  to fail on the mutant check by the main bench alone (``quad_release_mutants``).
- The kit's extra DRC rules on the derivative's GDS (``make drc-extra
  VARIANT=quad``). On the base they took 5 h 18 min (drc-extra-4), and the
  derivative's die is 1.2 times larger, so the run needs a session of its own.
- The global router leaves 49 tracks over its adjusted capacity on the base
  and 235 on the derivative, each edge with free tracks. Detailed routing is
  clean on both.
- The two grid solvers' gap: the router reads 1.80 and 1.87 times the
  project's drop on the base and 1.64 and 1.74 times on the derivative.
- The bench's weaknesses and reasoned survivors in tb/README.rst, and the two
  derivative rows above.

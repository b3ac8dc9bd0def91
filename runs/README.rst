Runs
====

Each row is one run of the flow on the block at full size, at the slow corner
with 5% derates and 0.25 ns of setup uncertainty in the ``func`` mode. Up to
ci-2, slack is read with ideal clocks on placement-estimated wires. From
route-1 on, it is sign-off's reading of the routed layout with extracted
wires, the worst of every mode and corner, and the run in brackets is the
sign-off run. Overflow is the global router's, in tracks over the adjusted
capacity (every such edge still had free tracks). DRC is the detailed
router's count. Area is the core's, with the placed instance count beside it.
A run that decided something has a record of its own. "own" marks the
router's and the routed checks' reading where sign-off's timing did not run.

==========  =============  ==========  ===========  ==========  =========  =====  ====================================
Run         Stage reached  WNS (ns)    TNS (ns)     Hold (ns)   Overflow   DRC    Area
==========  =============  ==========  ===========  ==========  =========  =====  ====================================
synth-1     synthesis      +0.006 est  n/a          n/a         n/a        n/a    1.99 mm2 of cells, 133,474 cells
fp-1        grid (failed)  n/a         n/a          n/a         n/a        n/a    6.59 mm2 core
place-1     placement      -1.400      -1055.2      -0.148      n/a        n/a    6.59 mm2 core, 156,933 instances
place-2     placement      -1.267      -677.8       +0.047      n/a        n/a    6.61 mm2 core, 158,040 instances
place-3     placement      -2.023      -1943.5      -0.211      n/a        n/a    6.57 mm2 core, 157,004 instances
place-4     placement      -2.828      -1188.3      -0.169      n/a        n/a    6.69 mm2 core, 159,872 instances
place-5     placement      +0.237      0.0          +0.142      n/a        n/a    6.69 mm2 core, 155,226 instances
place-6     placement      +0.046      0.0          +0.094      n/a        n/a    5.81 mm2 core, 123,471 instances
ci-1        placement      +0.084      0.0          +0.102      n/a        n/a    5.81 mm2 core, 118,678 instances
ci-2        placement      +0.084      0.0          +0.102      n/a        n/a    5.81 mm2 core, 118,678 instances
route-1     GDS            -0.295      -7.004       met         1583       0      5.81 mm2 core (timing-1)
route-2     GDS            -0.245      -0.786       -0.0001     952        0      5.81 mm2 core, 124,771 cells (signoff-1)
route-3     GDS            -0.354      -1.405       -1.443      973        0      5.81 mm2 core (timing-2)
route-4     GDS            +0.036      0.0          +0.026      1077       0      5.81 mm2 core, 124,890 cells (signoff-2)
scanfix-1   GDS            -0.344      -19.96       met         317        0      5.81 mm2 core (scanfix-1)
route-5     GDS            -0.289 own  n/a          +0.042 own  not kept   0      5.81 mm2 core
route-6     GDS            +0.149      0.0          +0.086      356        0      5.81 mm2 core (timing-4, signoff-3)
route-7     GDS            -0.080 own  n/a          +0.073 own  175        0      5.81 mm2 core
route-8     GDS            -0.088 own  n/a          +0.071 own  not kept   0      5.81 mm2 core
route-9     GDS            +0.013      0.0          +0.089      448        0      5.81 mm2 core (clocks-6)
route-10    GDS            +0.196 own  n/a          +0.097 own  557        0      5.81 mm2 core
route-11    GDS            +0.093 own  n/a          +0.098 own  1392       0      5.81 mm2 core
route-12    GDS            +0.030      0.0          +0.068      78         0      5.81 mm2 core (timing-5)
route-13    GDS            -0.019      -0.019       +0.077      54         0      5.81 mm2 core (timing-6)
route-14    GDS            +0.204      0.0          +0.090      78         0      5.81 mm2 core, 119,909 cells (signoff-5)
release-1   GDS            +0.204      0.0          +0.090      78         0      5.81 mm2 core, 119,909 cells (release-1)
route-15    GDS            +0.191 own  n/a          +0.094 own  97         0      5.81 mm2 core
route-16    GDS            +0.212 own  n/a          +0.091 own  476        0      5.81 mm2 core
route-17    GDS            +0.194      0.0          +0.088      49         0      5.81 mm2 core, 120,882 cells (signoff-7)
release-2   GDS            +0.194      0.0          +0.088      49         0      5.81 mm2 core, 120,882 cells (release-2)
release-3   GDS            +0.194      0.0          +0.088      49         0      5.81 mm2 core, 120,882 cells (release-3)
signoff-9   GDS            +0.152      0.0          +0.065      203        0      5.81 mm2 core, 120,170 cells (signoff-9)
signoff-10  GDS            +0.152      0.0          +0.065      244        0      5.81 mm2 core, 120,172 cells (signoff-10)
signoff-11  GDS            +0.237      0.0          +0.087      92         0      5.81 mm2 core, 120,504 cells (signoff-11)
signoff-12  GDS            +0.195      0.0          +0.096      73         0      5.81 mm2 core, 119,843 cells (signoff-12)
==========  =============  ==========  ===========  ==========  =========  =====  ====================================

The derivative with four pipelines is built in a folder of its own
(``VARIANT=quad``). Its rows follow the same rules.

============  =============  ==========  ===========  ==========  =========  =====  ====================================
Run           Stage reached  WNS (ns)    TNS (ns)     Hold (ns)   Overflow   DRC    Area
============  =============  ==========  ===========  ==========  =========  =====  ====================================
quad-synth-1  synthesis      +0.012 est  n/a          n/a         n/a        n/a    2.18 mm2 of cells, 142,286 cells
quad-route-1  GDS            +0.255 own  n/a          +0.069 own  235        0      6.96 mm2 core, 174,613 cells
quad-route-2  GDS            +0.310      0.0          +0.085      235        0      6.96 mm2 core, 174,613 cells (quad-signoff-1)
release-3     GDS            +0.310      0.0          +0.085      235        0      6.96 mm2 core, 174,613 cells (release-3)
signoff-9     GDS            +0.193      0.0          +0.074      70         0      6.96 mm2 core, 174,971 cells (signoff-9)
signoff-10    GDS            +0.194      0.0          +0.074      99         0      6.96 mm2 core, 174,971 cells (signoff-10)
signoff-11    GDS            +0.239      0.0          +0.060      61         0      6.96 mm2 core, 175,174 cells (signoff-11)
signoff-12    GDS            +0.210      0.0          +0.090      36         0      6.96 mm2 core, 176,978 cells (signoff-12)
============  =============  ==========  ===========  ==========  =========  =====  ====================================

The RTL was still being written during these runs, and each placement
resynthesized the working tree of its time, so the rows differ in their RTL as
well as in the flow. The records say which flow change each run tested.

- :doc:`synth-1` counts cells for four and two pipelines and recommends two.
- :doc:`fp-1` is the grid that failed and the Metal4 straps that mended it.
- :doc:`place-1` is the first placement, its worst paths and the first
  floorplan check.
- :doc:`place-4` builds the reset and ``scan_en`` trees by location.
- :doc:`place-5` repairs timing once after placement and meets the clock.
- :doc:`place-6` places the block with two pipelines.
- :doc:`early-1` is the early sign-off run on place-5, and on the committed
  configuration in ci-1.
- :doc:`ci-2` is the landing check from a clean clone, with the time of each
  step, the equivalence proof of the placed netlist and its fault case.
- :doc:`check-floorplan-fault` shows the floorplan check refusing a DEF with
  a macro turned R90.
- :doc:`function-1` gives the report lines of the function, gatesim, crossings and early checks.
- :doc:`route-1` is the first clock tree and routing, and what sign-off's
  timing of it showed about the flow's estimates.
- :doc:`signoff-1` is the first whole sign-off run, on route-2.
- :doc:`route-3` balances the control clock's tree, first after the clock mux
  and then before it (route-4), which meets setup and hold in sign-off's
  reading.
- :doc:`signoff-2` is the whole sign-off run on route-4, SIGNOFF OPEN with
  every failing item listed. ``runs/signoff.csv`` holds its main figures, as
  the sign-off command's ``--record`` wrote them.
- :doc:`scanfix-1` ties the leaf gates' test enable to ``scan_en``, which
  mends the routed netlist's ``test=reset`` run but misses setup.
- :doc:`route-5` takes that change into the flow, has the repair loop and the
  routed checks read the slow corner's wires as sign-off does, and clocks the
  registers that launch the failing paths earlier (route-6), which meets setup
  and hold in sign-off's reading and breaks the port skew limit at two
  registers.
- :doc:`signoff-3` is the whole sign-off run on route-6.
- :doc:`route-9` holds ``scan_en`` at 0 in the functional mode (route-9),
  reworks the RTL of the long paths and drops the early launch (route-10),
  adds the leaf clock gates of :doc:`power-1` (route-11), gives the global
  router more of Metal2 and Metal3 (route-12), balances the port registers
  (route-13) and raises the macro clocks' source drivers (route-14).
- :doc:`power-1` measures the one-port load over its window, breaks power down
  by unit and kind, and makes three clock-gating attempts.
- :doc:`signoff-5` is the whole sign-off run on route-14, which renewed
  ``runs/signoff.csv``.
- :doc:`release-1` is the release run of release 1.0: ``make signoff`` from a
  clean clone of commit 6fe3b3d, with the sign-off command's release run on
  the same build (release-bars-1), both SIGNOFF PASS.
- :doc:`power-2` narrows the memory and victim gates to a busy miss engine and
  gives the miss engines (route-15), the capture flops (route-16) and the
  line-state set groups (route-17) leaf gates, each routed and measured.
- :doc:`signoff-7` is the whole sign-off run on route-17, which renewed
  ``runs/signoff.csv``, and whose mutant check could not build the clock-gating
  testbench.
- :doc:`drc-extra-1` tries the kit's extra DRC rules on release 1.0's GDS and
  on route-17's, and gets no result from either.
- :doc:`ir-report-1` finds why the flow's own grid analysis read more than
  twice the drop of sign-off, and gives it the right inputs.
- :doc:`release-2` is the release run of release 1.1: ``make signoff`` from a
  clean clone of commit 3ac3db0 with the lock compared, the sign-off command's
  release run on the same build (release-bars-2), the worst paths of each mode,
  the power before and after, the router's drop reading (ir-report-2) and the
  kit's extra rules (drc-extra-3).
- :doc:`drc-extra-4` runs the kit's extra rules on release 1.1's GDS in the
  sign-off command's parts, four side by side: drc passed with all 272 rules,
  no marker, in 5 h 18 min.
- :doc:`quad-1` is the derivative's first synthesis and layout: one port
  takes 38.8% of its full load's cell power, so its outline is frozen as derived,
  and every own check of the base passes on it.
- :doc:`quad-signoff-1` is the sign-off command's whole run on the derivative:
  every check but the mutant check passed, which the engine testbench has since
  answered.
- :doc:`signoff-8` is the base's whole sign-off run with eight jobs, after the
  configuration split and the engine testbench: SIGNOFF PASS in 61 minutes.
- :doc:`release-3` is release 1.2's release run from a clean clone: both
  layouts rebuilt byte for byte, every own check of both configurations, and
  both sign-off runs SIGNOFF PASS with the lock compared, and the base's
  release bars (release-bars-3) SIGNOFF PASS.
- :doc:`signoff-9` lays out and signs off both configurations again after the
  mends of the checkpoint controller and the TAP's BIST handshake: the base
  SIGNOFF PASS, the derivative SIGNOFF FAIL on its mutant check alone (25 of
  30), with one antenna reading open as a 'tool:' row and the routed antenna
  ECO tried for it retired.
- :doc:`signoff-10` lays out both configurations again with the SRAM LEF
  copies that give the router sign-off's count of some pins' gate area, and
  adds the engine testbench run that catches the derivative's mutant 4: both
  configurations SIGNOFF PASS.
- :doc:`signoff-11` mends the BIST handshake across a core reset, makes the
  reset synchronizers' bypass a mux cell, and lays out both configurations
  again: the base SIGNOFF PASS, the derivative SIGNOFF FAIL on its clock slew, with its mutant check open
  (25 of 30), and the base's one-port ratio at 53.8% with its spread between
  layouts.
- :doc:`signoff-12` makes the BIST handshake four-phase with no reset on its
  ``clk`` side, mends the control clock's balance and the port-skew step of the
  clock tree, and lays out both configurations again: both configurations SIGNOFF PASS, the mutant
  counts back at signoff-10's, and the base's release bars SIGNOFF PASS (release-bars-5).

Runs
====

Each row is one run of the flow on the block at full size, at the slow corner
with ideal clocks, 5% derates and 0.25 ns of setup uncertainty in the ``func``
mode. Slack is read on placement-estimated wires. Overflow and router DRC
count need global and detailed routing, which no run has reached yet (n/a).
Area is the core's, with the cell area and the placed instance count beside
it. A run that decided something has a record of its own.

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
==========  =============  ==========  ===========  ==========  =========  =====  ====================================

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

signoff-8: the base's whole sign-off run with eight jobs
========================================================

Run signoff-8 is the sign-off command's whole run on the base in the project's
build, after the configuration was split into the base's own file and the file
that both configurations include, and after the engine testbench was added::

   signoff run signoff/asyut_l2.toml -j 8 --out build/signoff/base-signoff-8

The build's final DEF and netlist are byte for byte those of release-2. The
run started at 09:29 UTC and ended at 10:30 UTC, 61 min, against about 95 min
with four jobs (signoff-7). The machine's memory in use, read every 30 s, rose
to 32.2 GB at most, with nothing else running.

::

   SIGNOFF PASS asyut_l2: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 3174 s
           all      90 % (at least 85), 27 of 30 caught
           control  85 % (at least 70), 17 of 20 caught
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: control: 80.0% by the design's own bench alone, which is what binds at a release

Setup +0.194 ns, hold +0.088 ns, 120,882 placed cells, power 97.07 mW, drop
0.61% and wire 9.60 m, as in release-2. The lock check ran in the project's
folder, so it compared the locked limits of both configurations.

``make signoff`` therefore runs the base with eight jobs. The derivative stays
at four: its run held about 25 GB with four (quad-signoff-1), and eight was not
tried on it.

synth-1: first synthesis of the full RTL and the choice of PIPELINES
=====================================================================

The RTL with every unit in place (working tree after commit 5347124) was
synthesized at the 8 ns clock on the slow corner, once with the default
``PIPELINES = 4`` and once with ``PIPELINES = 2``. Both runs used the
constraints of the ``func`` mode, kept register names and polarity, and inferred
clock gates. Macros are counted as cells.

=============  ============  ===========  =================  ======================
PIPELINES      Cells         Registers    Cell area (mm2)    Estimated slack (ns)
=============  ============  ===========  =================  ======================
4              133,474       19,021       1.99               +0.006
2              96,582        14,212       1.45               +0.13
=============  ============  ===========  =================  ======================

The cell area leaves out the 1.82 mm2 of the 21 macros. The log lines behind
the table are kept with the tools' log excerpts.

Placement adds port buffers and repair buffers, and the clock tree and hold
repair add more. The first placement (place-1) of the four-pipeline netlist
held 156,933 instances before the clock tree, 1.18 times the synthesized count,
against the specification's estimate of about 95,000 placed cells. That is
already over the 150,000 cells that the sign-off command serves at 130 nm. At
the same ratio two pipelines would place about 114,000 cells, the nearer of the
two.

Decision
--------

We recommend ``PIPELINES = 2``. The four-pipeline netlist places 65% over the
planned size and beyond the sign-off command's reach, before the clock tree and
hold repair. The flow runs on either value without change, since
the floorplan script finds the macros and their banks by query. The default in
the RTL was still 4 when this was recorded, and the later runs use it.

Both netlists hold about 19,000 and 14,000 registers against the plan's
12,000. The largest groups are the miss queues and the line-state flops of each
bank pipeline, which the RTL owner may want to review before the count is
frozen.

place-6: the same flow with two pipelines
=========================================

To test the recommendation of synth-1, the RTL was synthesized and placed
with ``PIPELINES = 2`` in a build variant of its own
(``make place VARIANT=pipelines2 RTL_PARAMETERS=PIPELINES=2``), with no other
change to the flow. The RTL was the working tree about an hour after
place-5's, so the two columns also differ by the RTL owner's edits of that
hour. The floorplan script found the 21 macros and their banks
from the instance names as before, and the floorplan check passed.

=========================  ===============  ===============
Figure                     place-5 (4)      place-6 (2)
=========================  ===============  ===============
Synthesized cells          137,451          103,149
Registers                  19,507           15,648
Core                       3273 x 2045 um   3050 x 1905 um
Placed instances           155,226          123,471
Placed utilization         65.2%            65.2%
Worst setup slack          +0.237 ns        +0.046 ns
Worst hold slack           +0.142 ns        +0.094 ns
=========================  ===============  ===============

Two pipelines place 123,471 instances before the clock tree, 30% over the
specification's estimate of about 95,000 but within the sign-off command's
150,000 at 130 nm with room for the tree and hold repair. Four pipelines
place 63% over the estimate and would pass 150,000 once the tree is built.
We keep the recommendation of two pipelines.

The worst setup paths of place-6 are the data macros' reads into their
capture flops, as with four pipelines, but with 0.05 ns to spare: a pipeline
that serves two banks selects between their data words before the capture
flops. Its peak throughput halves, as the specification accepts for this
value.

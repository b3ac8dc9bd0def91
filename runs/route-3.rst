route-3 and route-4: balancing the control clock
================================================

Signoff-1 showed the control registers clocked 1.67 ns before the core
registers, although ``cfg_clk`` and ``clk`` reach the block with their edges
aligned and are timed together. Two runs added delay cells to the control
clock's tree after the clock tree was built, until its mean register arrival
was within 0.15 ns of the core clock's. Both were timed by sign-off with
``--only timing,antenna``.

Route-3 put the delay cells on the clock mux's output. In scan mode the mux
takes ``clk`` from a leaf of the core tree, so the cells delayed the scan
clock of the control registers as well, and sign-off found 175 hold misses
from the control port's inputs in the shift mode (run timing-2). Route-3 was
dropped.

Route-4 puts the cells between the ``cfg_clk`` pin and the mux, on the
functional input alone, and aims the routed repair loop 0.5 ns beyond its own
extraction, which is the gap that sign-off showed on route-3. Four
``sg13g2_dlygate4sd3_1`` cells brought the control registers from 0.63 ns to
2.40 ns against 2.38 ns for the core registers (placement estimates).

=====================================  ==================  ==================  ==================
Item, sign-off reading                 signoff-1 (route-2)  timing-2 (route-3)  timing-3 (route-4)
=====================================  ==================  ==================  ==================
setup, func and mbist, slow            -0.245 ns, 12        -0.354 ns, 26       met
hold, shift, slow                      met                  -1.443 ns, 175      met
hold, shift, fast                      -0.0001 ns, 1        -0.661 ns, 175      met
antenna                                1 net                met                 met
port buffers                           scan_in[4]           met                 met
capacitance, slow                      met                  met                 304.8 fF of 300 fF
=====================================  ==================  ==================  ==================

Route-4 meets setup and hold in every mode at every corner in sign-off's
reading. One gate output is 1.6% over its capacitance limit, which the repair
loop left. The project's own routed check (``make routed-checks``) still
reads hold misses of up to -0.36 ns on route-4, on paths that sign-off reads
as met. The two readings have not been reconciled, and the check's misses
are listed.

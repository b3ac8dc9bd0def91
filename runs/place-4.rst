place-4: reset and scan_en trees built by location
===================================================

In place-1 to place-3 the core reset and ``scan_en`` reached their flops
through chains that synthesis and repair had strung together. In place-2 the
core reset passed 42 buffers on its way to the core ports' flops and missed
their recovery check by 0.68 ns, and ``scan_en`` reached 19,000 scan enables
the same way.

After global placement, the flow now strips the buffers and inverters below
``scan_en`` and below the output of each reset synchronizer's bypass mux, and
builds a tree by location in their place: the loads are split along the longer
side of their bounding box into eight groups, each group gets a buffer at its
centre, and the split repeats until no buffer drives more than eight loads,
the library's fanout limit. Repair then sizes the tree like any other logic.

=================================  ================  =================
Net                                place-2           place-4
=================================  ================  =================
Core reset, worst slack            -0.683 ns         +2.829 ns
``scan_en`` loads                  19,000 by chain   19,427 by tree
=================================  ================  =================

The setup slack of place-4 (-2.828 ns) comes from the bank pipeline's miss
engine, as in the other runs, and not from the trees. The RTL of that run was
newer than place-2's, so the two runs are compared only on the reset paths.

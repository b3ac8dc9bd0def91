place-5: timing repaired once after placement
==============================================

Up to place-4 the placed database was the one that the flow's placement stage
leaves: the netlist as synthesized, with buffers for fanout, slew and
capacitance but no repair of setup. Its worst paths were long nets driven by
the smallest gates, such as a ``sg13g2_nor2_1`` driving 0.12 pF with a 1.6 ns
slew in the miss engine's line-state update. The flow now runs one round of
setup and hold repair on placement-estimated wires after detailed placement,
and the repaired database becomes the placed one that the clock tree stage
reads.

==================  ============  ============
Figure              place-4       place-5
==================  ============  ============
Worst setup slack   -2.828 ns     +0.237 ns
Total neg. slack    -1188.3 ns    0.0 ns
Worst hold slack    -0.169 ns     +0.142 ns
Instances           159,872       155,226
Repair time         none          33 s
==================  ============  ============

Both runs placed the same netlist of 137,451 synthesized cells. The repair
resized 27,713 cells (17,255 up, 10,458 down), removed 10,477 buffers,
inserted 5,788 and swapped pins on 698 cells, so the count went down. It then
inserted 46 hold buffers for 35 endpoints.

The worst setup paths now start at the macros. In each bank pipeline the
512x64 and 512x16 outputs reach their capture flops with 0.24 to 0.40 ns to
spare at the slow corner, as the plan expects for the 6.4 ns read. The next
group, 0.42 to 0.45 ns, runs from the pipelines into the victim buffer and
across pipelines, with 37 to 43 cells.

Placed timing is read with ideal clocks. The plan clocks the macros about
0.5 ns ahead of their logic, which the clock tree stage has to build; until
then the macro read paths have no credit for it.

Unchecked
---------

- The miss-engine paths of place-1 to place-4 were mended by repair, not in
  the RTL. They remain the deepest logic of the block (34 to 56 cells) and
  should be shortened before the RTL is frozen, because repair spent most of
  its buffers there.
- Hold was repaired against ideal clocks and will be repaired again after the
  clock tree.
- The shift and mbist modes were not timed in this run; the early sign-off
  check reads their constraints only.

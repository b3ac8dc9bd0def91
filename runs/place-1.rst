place-1: first placement of the four-pipeline netlist
=======================================================

The synth-1 netlist with ``PIPELINES = 4`` was taken through the floorplan,
scan swap, grid, global placement, scan stitching, repair and detailed
placement. The outline came out at 3247 by 2030 um of core for 62.0% starting
utilization, and placement ended at 64.9% after repair with 156,933
instances. The RTL changed while the run went on, so the timing below was read
on a second placement of the same flow from a resynthesis of 132,652 cells. Timing was read at the
slow corner with ideal clocks, 5% derates and 0.25 ns of setup uncertainty, on
placement-estimated wires.

Timing
------

=====================  ==========
Figure                 Value
=====================  ==========
Worst setup slack      -1.400 ns
Total negative slack   -1055.2 ns
Worst hold slack       -0.148 ns
Failing endpoints      300 of the 1006 paths read
=====================  ==========

Every failing path lies inside one bank pipeline. The worst groups, by source
and destination register:

=======================================  =============================================  ======  =====
From                                     To                                             Paths   Worst
=======================================  =============================================  ======  =====
``u_miss_engine.state``                  ``accept``                                     4       -1.400
``u_miss_engine.state``                  ``g_bank[*].u_line_state.dirty``               128     -1.170
``u_miss_engine.state``                  ``u_miss_engine.request``                      6       -1.045
``u_miss_engine.state``                  ``g_bank[*].u_line_state.valid``               121     -1.032
``word_way``                             ``g_bank[*].u_line_state.dirty``               23      -1.020
``t_request``                            ``accept``                                     4       -0.940
``u_miss_engine.state``                  ``g_bank[*].u_line_state.spec``                13      -0.917
=======================================  =============================================  ======  =====

The worst path has 46 cells and 8.8 ns of delay: the miss engine's state
decodes, through the miss-queue match and room logic, into the X stage's
accept of each port in the same cycle. The line-state paths are the engine's
victim choice and clear written in the cycle that it reads the state. The
cause is in the RTL, since wire delay on these paths is small. Registering the
engine's request for the bank and its queue room a cycle earlier, and the
victim choice before the valid flop is cleared, would take each group under the
period.

The asynchronous group met: the core reset reaches the last flop through 33
repair buffers at 6.74 ns, 0.67 ns inside its recovery check. A reset tree
built for its 19,000 loads, rather than by repair, will be needed at the clock
tree stage.

Floorplan check
---------------

The first run of the floorplan check found these faults, each fixed before
place-2:

- The grid put a supply pin at every TopMetal1 strap end on the die edge, so
  each rail had 6 ports where the plan has five taps.
- The stitched ``scan_out`` ports had no buffer, and repair left five of them
  with 1.4 ns slews. The stitch script now puts a buffer at each scan port.
- Two chains were traced only to an inverter pair that repair had put into a
  link. The trace in the check now passes inverters as well as buffers.
- Four cells stood exactly on a keep-out edge and were counted inside by a
  rounding error.
- Starting utilization was read from the floorplan DEF after the flow's
  floorplan repair had resized cells (63.4%). It is now taken from the
  synthesized area and the scan growth over the layout's core, as the plan
  defines it.

Constraints
-----------

The unconstrained endpoints at the first stage of the core and control reset
synchronizers (the reset pins had no input delay) were found here and fixed in
the constraints for place-2.

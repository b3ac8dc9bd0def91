power-1: one-port power, measured by unit, and three clock-gating attempts
==========================================================================

The specification holds the standard-cell power of one port hitting every
cycle under 40% of the full load's. Run measure-4 read 74.6% on route-6. That
figure took the one-port run from reset to ``$finish``, so it counted the
warm-up fills and a thousand cycles of near idle between two commits, while
the full load was measured over its loaded window alone.

Measurement
-----------

The one-port run now follows the full load's pattern on port 0 alone: a
stream of 2,200 requests over the 16 warmed lines of all four banks, then four
phases of 1,000 requests, each with a commit in mid-stream and one at its end.
Requests alternate loads and full-word stores, as in the full load, and the
run marks its window with ``one_port_start_ns`` and ``one_port_end_ns`` (6,068
ns to 61,900 ns, 5,832 requests and 8 commits). It still answers 1000 hits in
1000 cycles. ``make power-loads`` runs a second, windowed simulation for every
load that marks a window.

The timer now also reports every instance's power in the same session, and
``power_loads.py`` sorts it by unit and by kind:

- Registers and macros are placed in a unit by their RTL name.
- Clock cells (buffers, inverters and gates on a clock net) go to the unit that
  owns at least 95% of the clock pins below them, or to the pipeline whose
  parts own them all, and otherwise to a shared "clock tree" row.
- Each logic cell is judged by the units of the registers, macros and gate
  enables that its output reaches and of the registers that reach its inputs.
  A cell between the ports and the pipelines and nothing else belongs to the
  request crossbar, one between the pipelines' response registers and the ports
  to the response crossbar (this includes each port's receive muxes). Otherwise
  a single sink unit, a single source unit or a single pipeline takes it, and
  the rest is "shared logic" (0.1 mW).

The clock, sequential and combinational sums by instance must agree with the
timer's own groups within 0.5%, every unit must own a cell, and every netlist
instance must appear in the timer's report. ``make power-breakdown-fault``
shows the target failing on a unit whose name matches no cell
(``u_victim_bufer``) and on a one-port instance report cut short.

Breakdown on route-6 (measure-5)
--------------------------------

Run measure-5 measured the routed layout of route-6 with extracted
parasitics (``build/measure-5/power/power_loads.txt``)::

  load       window us part     internal  switching    leakage      total
  full_load       59.3 cells      89.170     39.861      0.026    129.057
  idle            39.9 cells       6.897      1.760      0.025      8.682
  one_port        55.8 cells      72.664     28.105      0.026    100.794

  idle          6.7% (  5.4%)  target under 15%  met
  one_port     78.1% ( 73.6%)  target under 40%  MISSED

By unit and kind, mW (clock: the clock cells of the unit and the nets they
drive; internal and output: its registers; macros apart)::

  full_load, 129.063 mW of cells (columns: clock, register internal, register output, combinational, leakage)
  unit                 flops  cells    clock internal   output combinat  leakage    total  share   macros
  -------------------------------------------------------------------------------------------------------
  port0                  826   2303    1.540    4.143    0.251    0.453    0.001    6.387   4.9%    0.000
  port1                  826   2181    1.304    4.071    0.110    0.568    0.001    6.054   4.7%    0.000
  port2                  826   2126    1.387    4.125    0.101    0.475    0.001    6.088   4.7%    0.000
  port3                  826   2162    1.173    4.072    0.100    0.642    0.001    5.986   4.6%    0.000
  request_xbar             4   1406    0.000    0.028    0.005    0.758    0.000    0.791   0.6%    0.000
  response_xbar            0  12098    0.000    0.000    0.000    2.563    0.001    2.564   2.0%    0.000
  pipe0                 1043  15887    4.297    6.233    0.665    4.906    0.003   16.105  12.5%   15.455
  pipe0.line_state       896  14555    1.871    4.771    0.000    0.547    0.002    7.191   5.6%    0.000
  pipe0.miss_queue      1596   6750    1.471    7.656    0.001    0.114    0.002    9.243   7.2%    0.000
  pipe0.miss_engine      936   8895    1.085    4.251    0.003    0.398    0.002    5.738   4.4%    0.000
  pipe1                 1043  15210    4.404    6.159    0.675    5.622    0.003   16.862  13.1%   15.340
  pipe1.line_state       896   9009    1.663    4.739    0.000    0.259    0.002    6.663   5.2%    0.000
  pipe1.miss_queue      1596   6676    1.785    7.577    0.001    0.077    0.002    9.442   7.3%    0.000
  pipe1.miss_engine      936   8581    0.943    4.223    0.004    0.269    0.002    5.439   4.2%    0.000
  victim_buffer         1422   8213    2.552    7.572    0.000    0.036    0.002   10.161   7.9%    0.021
  mem_if                1373   8164    2.354    6.133    0.010    0.120    0.002    8.619   6.7%    0.000
  ckpt_ctrl               19    135    0.037    0.103    0.000    0.001    0.000    0.141   0.1%    0.000
  cfg_regs               414   2827    0.801    1.939    0.003    0.008    0.001    2.752   2.1%    0.000
  clock_control           15    446    0.088    0.089    0.000    0.039    0.000    0.216   0.2%    0.000
  tap                     77    381    0.060    0.083    0.000    0.000    0.000    0.142   0.1%    0.000
  mbist                   76    847    0.015    0.043    0.000    0.000    0.000    0.059   0.0%    0.000
  clock tree               0    117    2.313    0.000    0.000    0.000    0.000    2.313   1.8%    0.000
  shared logic             0   1887    0.000    0.000    0.000    0.106    0.000    0.106   0.1%    0.000
  -------------------------------------------------------------------------------------------------------
  total                15646 130856   31.141   78.010    1.927   17.959    0.026  129.063 100.0%   30.816

  idle, 8.682 mW of cells (columns: clock, register internal, register output, combinational, leakage)
  unit                 flops  cells    clock internal   output combinat  leakage    total  share   macros
  -------------------------------------------------------------------------------------------------------
  port0                  826   2303    0.260    0.601    0.000    0.000    0.001    0.861   9.9%    0.000
  port1                  826   2181    0.137    0.794    0.000    0.000    0.001    0.932  10.7%    0.000
  port2                  826   2126    0.134    0.601    0.000    0.000    0.001    0.736   8.5%    0.000
  port3                  826   2162    0.081    0.794    0.000    0.000    0.001    0.876  10.1%    0.000
  request_xbar             4   1406    0.000    0.000    0.000    0.000    0.000    0.000   0.0%    0.000
  response_xbar            0  12098    0.000    0.000    0.000    0.000    0.001    0.001   0.0%    0.000
  pipe0                 1043  15887    0.000    0.000    0.000    0.000    0.003    0.003   0.0%    0.002
  pipe0.line_state       896  14555    0.021    0.000    0.000    0.000    0.002    0.023   0.3%    0.000
  pipe0.miss_queue      1596   6750    0.000    0.000    0.000    0.000    0.002    0.002   0.0%    0.000
  pipe0.miss_engine      936   8895    0.000    0.000    0.000    0.000    0.002    0.002   0.0%    0.000
  pipe1                 1043  15210    0.000    0.000    0.000    0.000    0.003    0.003   0.0%    0.002
  pipe1.line_state       896   9009    0.039    0.000    0.000    0.000    0.002    0.041   0.5%    0.000
  pipe1.miss_queue      1596   6676    0.000    0.000    0.000    0.000    0.002    0.002   0.0%    0.000
  pipe1.miss_engine      936   8581    0.000    0.000    0.000    0.000    0.002    0.002   0.0%    0.000
  victim_buffer         1422   8213    0.010    0.000    0.000    0.000    0.002    0.012   0.1%    0.000
  mem_if                1373   8164    0.000    0.000    0.000    0.000    0.002    0.002   0.0%    0.000
  ckpt_ctrl               19    135    0.037    0.102    0.000    0.000    0.000    0.139   1.6%    0.000
  cfg_regs               414   2827    0.801    1.961    0.001    0.018    0.001    2.781  32.0%    0.000
  clock_control           15    446    0.037    0.084    0.000    0.000    0.000    0.122   1.4%    0.000
  tap                     77    381    0.060    0.083    0.000    0.000    0.000    0.143   1.6%    0.000
  mbist                   76    847    0.015    0.039    0.000    0.000    0.000    0.055   0.6%    0.000
  clock tree               0    117    1.947    0.000    0.000    0.000    0.000    1.947  22.4%    0.000
  shared logic             0   1887    0.000    0.000    0.000    0.000    0.000    0.000   0.0%    0.000
  -------------------------------------------------------------------------------------------------------
  total                15646 130856    3.580    5.058    0.001    0.018    0.025    8.682 100.0%    0.004

  one_port, 100.796 mW of cells (columns: clock, register internal, register output, combinational, leakage)
  unit                 flops  cells    clock internal   output combinat  leakage    total  share   macros
  -------------------------------------------------------------------------------------------------------
  port0                  826   2303    1.546    4.343    0.495    0.455    0.001    6.839   6.8%    0.000
  port1                  826   2181    0.137    0.800    0.000    0.000    0.001    0.938   0.9%    0.000
  port2                  826   2126    0.134    0.607    0.000    0.000    0.001    0.742   0.7%    0.000
  port3                  826   2162    0.081    0.797    0.000    0.000    0.001    0.880   0.9%    0.000
  request_xbar             4   1406    0.000    0.021    0.000    0.407    0.000    0.429   0.4%    0.000
  response_xbar            0  12098    0.000    0.000    0.000    1.429    0.001    1.431   1.4%    0.000
  pipe0                 1043  15887    4.272    5.539    0.308    2.721    0.003   12.842  12.7%    8.405
  pipe0.line_state       896  14555    1.104    2.795    0.000    0.323    0.002    4.224   4.2%    0.000
  pipe0.miss_queue      1596   6750    1.462    8.321    0.000    0.043    0.002    9.828   9.8%    0.000
  pipe0.miss_engine      936   8895    1.078    4.243    0.003    0.259    0.002    5.584   5.5%    0.000
  pipe1                 1043  15210    4.421    5.541    0.304    2.975    0.003   13.244  13.1%    8.416
  pipe1.line_state       896   9009    0.987    2.770    0.000    0.147    0.002    3.906   3.9%    0.000
  pipe1.miss_queue      1596   6676    1.792    8.326    0.000    0.026    0.002   10.146  10.1%    0.000
  pipe1.miss_engine      936   8581    0.946    4.260    0.003    0.165    0.002    5.376   5.3%    0.000
  victim_buffer         1422   8213    2.551    7.564    0.000    0.037    0.002   10.153  10.1%    0.023
  mem_if                1373   8164    2.353    6.133    0.010    0.125    0.002    8.623   8.6%    0.000
  ckpt_ctrl               19    135    0.037    0.103    0.000    0.001    0.000    0.140   0.1%    0.000
  cfg_regs               414   2827    0.801    1.944    0.005    0.009    0.001    2.759   2.7%    0.000
  clock_control           15    446    0.071    0.082    0.002    0.030    0.000    0.186   0.2%    0.000
  tap                     77    381    0.060    0.083    0.000    0.000    0.000    0.142   0.1%    0.000
  mbist                   76    847    0.015    0.042    0.000    0.000    0.000    0.057   0.1%    0.000
  clock tree               0    117    2.313    0.000    0.000    0.000    0.000    2.313   2.3%    0.000
  shared logic             0   1887    0.000    0.000    0.000    0.013    0.000    0.014   0.0%    0.000
  -------------------------------------------------------------------------------------------------------
  total                15646 130856   26.163   64.311    1.131    9.165    0.025  100.796 100.0%   16.844

  Standard-cell power by unit, mW, and each load against full_load
  unit                 full_load       idle   one_port       idle %   one_port %
  ------------------------------------------------------------------------------
  port0                    6.387      0.861      6.839        13.5%       107.1%
  port1                    6.054      0.932      0.938        15.4%        15.5%
  port2                    6.088      0.736      0.742        12.1%        12.2%
  port3                    5.986      0.876      0.880        14.6%        14.7%
  request_xbar             0.791      0.000      0.429         0.0%        54.2%
  response_xbar            2.564      0.001      1.431         0.0%        55.8%
  pipe0                   16.105      0.003     12.842         0.0%        79.7%
  pipe0.line_state         7.191      0.023      4.224         0.3%        58.7%
  pipe0.miss_queue         9.243      0.002      9.828         0.0%       106.3%
  pipe0.miss_engine        5.738      0.002      5.584         0.0%        97.3%
  pipe1                   16.862      0.003     13.244         0.0%        78.5%
  pipe1.line_state         6.663      0.041      3.906         0.6%        58.6%
  pipe1.miss_queue         9.442      0.002     10.146         0.0%       107.5%
  pipe1.miss_engine        5.439      0.002      5.376         0.0%        98.8%
  victim_buffer           10.161      0.012     10.153         0.1%        99.9%
  mem_if                   8.619      0.002      8.623         0.0%       100.1%
  ckpt_ctrl                0.141      0.139      0.140        98.5%        99.4%
  cfg_regs                 2.752      2.781      2.759       101.1%       100.3%
  clock_control            0.216      0.122      0.186        56.3%        86.0%
  tap                      0.142      0.143      0.142       100.0%       100.0%
  mbist                    0.059      0.055      0.057        93.4%        97.7%
  clock tree               2.313      1.947      2.313        84.2%       100.0%
  shared logic             0.106      0.000      0.014         0.3%        12.8%

Diagnosis
---------

The one-port load takes 78.1% once both loads are measured alike. The floor
that two pipelines allow is 53% (see the plan, section Power at partial load),
so about 25 points come from power that does not follow the traffic. The table
by unit shows where:

- The miss queues (1,596 flops each) take 9.8 and 10.1 mW at one port, more
  than at full load, and nearly all of it is clock-pin power of registers that
  load nothing. A hit stream leaves the queues empty, but they sit behind the
  pipeline gates, which a stream over all banks keeps open, and synthesis
  infers no leaf gates behind an instantiated gate.
- The miss engines (5.6 and 5.4 mW), the victim buffer (10.2 mW) and the
  memory interface (8.6 mW) are the same at both loads, for the same reason.
  The memory and victim gates open on any ``bank_busy``, which every hit in
  flight raises.
- Each pipeline's stage registers load only with a valid request, half the
  cycles at one port, but are clocked in every cycle (pipelines at 79% of full
  load).
- Ports 1 to 3 idle at about 0.9 mW each, mostly the queue flops on ``clk``
  that synthesis left without leaf gates.

Together the queues, engines, victim buffer and memory interface take 50 mW
of the 100.8 mW at one port.

Attempts
--------

The RTL attempts were built one on top of the other, and each layout was
synthesized, placed and given its clock tree in this worktree. Power is
measured after the clock tree with placement-estimated wires and propagated
clocks, which read the base layout within 0.3 points of the routed figure
(77.8% against 78.1%).

==============  ===================  =========  ========  ========  ======  ======  =======  =========
Run             RTL                  Full, mW   Idle      One port  Idle    One     Gated    CTS setup
                                                mW        mW        ratio   port    flops    (ns)
==============  ===================  =========  ========  ========  ======  ======  =======  =========
measure-9       as on main           119.6      7.86      93.1      6.6%    77.8%   93.3%    +0.007
measure-8       1: queue gate        105.2      8.58      76.4      8.2%    72.7%   92.6%    +0.044
measure-10      2: and stage gates   104.6      7.58      72.5      7.2%    69.3%   93.5%    -0.298
measure-11      3: and port gates    101.4      4.01      69.4      4.0%    68.5%   96.6%    -0.002
==============  ===================  =========  ========  ========  ======  ======  =======  =========

Power is the standard cells' at the typical corner (macros 30.8 mW at full
load and 16.8 mW at one port in every run). CTS setup is the worst slack that
the clock tree stage's repair left on estimated wires at the slow corner.

Attempt 1 gives each miss queue a leaf gate in the bank pipeline, opened by
a joining request (``enqueue_valid``), by any queued entry (``queue_busy``) or
in reset. Every state change of the queue needs one of the first two. The
queues fell from 9.5 and 9.7 mW to 1.1 and 1.1 mW at one port and from 8.9
and 9.0 mW to 1.7 and 1.7 mW at full load, where stores to Dirty lines after
each commit still join. One port went from 77.8% to 72.7%. Idle rose by
0.7 mW, because synthesis inferred no leaf gates on port 3's queue in this
run (220 ungated flops against 148), which is also why the gated share fell.

Attempt 2 gives the X, T, M and D registers and the response register of
each pipeline a leaf gate opened by the valid bit that loads them (``req_valid``,
``x_valid``, ``a_valid``, ``m_valid`` and ``d_valid``), so that each stage is
clocked only in the cycles that carry a request. The registers' values are
unchanged. At one port each pipeline carries a request in about half of the
cycles, and the pipelines fell from 11.0 and 11.4 mW to 9.1 and 9.3 mW, against
0.6 mW each at full load. One port went to 69.3%. After the clock tree of this
layout 1,504 endpoints missed setup by up to 0.298 ns, mostly line-state and
``accept`` flops fed from the stage registers, which now launch behind a second
gate. The next layout (measure-11) with the same pipeline RTL ended at -0.002
ns, so the cost varies with placement and must be judged on a routed layout.

Attempt 3 puts the port's request queue on five leaf gates of its own, as the
plan asks: the counters and valid bits open on an accept, a dequeue, a
delivery or in reset, each entry's address and order fields on its load or
shift, and its write data and enables only when a store is loaded or shifted.
Only the ready register stays on ``clk``, because it may change in the cycle
after a delivery without an event of its own. Synthesis had gated between
none and half of these flops, differing from run to run. The idle ports now
take 0.02 mW each instead of about 0.7 mW, idle fell to 4.0 mW and the gated
share rose to 96.6% (15,110 of 15,646 flops). One port went to 68.5%.

Together the three attempts cut one-port power by 23.7 mW (25%) and full-load
power by 18.3 mW (15%), and the ratio fell from 77.8% to 68.5%, against a
floor of 53%. Most of the gap left is the victim buffer (9.5 mW), the memory
interface (8.0 mW) and the miss engines (5.8 and 5.7 mW), which run at the
same power under both loads.

The bench passed on the RTL of attempt 3, which holds all three (sign-off
check ``design,bench``, ``build/signoff/power-3``). The RTL of attempts 1 and
2 alone ran only the ``full_load``, ``one_port``, ``idle``, ``random`` and
``review`` runs in the simulator, and passed.

What failed or went unchecked
-----------------------------

- Measuring the placed layout, before the clock tree, does not compare the
  attempts fairly. Without a tree each root gate drives thousands of clock
  pins, and the timer gave the gated flops a quarter to a tenth of their power
  after the tree (run measure-6: miss queues 1.0 mW against 9.5 mW after the
  tree, full load 55.7 mW). The layouts were therefore compared after the
  clock tree stage, which adds about four minutes a layout.
- The attempts were not routed, so their figures rest on estimated wires. The
  clock tree's setup and hold repair passed on estimates for each, and the
  sign-off timing of a routed attempt is open.
- The memory and victim gates can only follow engine activity if the top level
  passes a narrower busy term to the clock control. The top level was outside
  this work, so the 18 mW of the victim buffer and memory interface stays.
- The miss engine could have a leaf gate like the queue's, but its registers
  may change in the cycle after it returns to idle, and its accept path is
  being reworked, so it was not tried.
- The memory and victim enables, the stage-gate timing and the engine gate
  above are open. The 40% target stays missed: the floor is 53% with two
  pipelines.
- Synthesis infers leaf gates on the port queues differently from run to run,
  which moved idle power by about 0.7 mW between layouts of the same port RTL.
  Differences of that size between attempts are within this spread.
- The one-port figures of measure-4 and measure-5 are not comparable: the run
  and its window changed.

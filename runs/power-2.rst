power-2: the miss path's clocks stopped while only hits flow
=============================================================

Release 1.0 missed one target: one port hitting every cycle took 68.9% of
the full load's standard-cell power, against 40% (run release-1). Its
breakdown by unit showed the victim buffer, the memory interface and both miss
engines drawing the same 30.8 mW under both loads, although both loads are hit
streams. Their gates opened on any ``bank_busy``, which every hit in flight
raises. This record covers the three RTL changes that followed, each routed
and measured on its own layout.

Changes
-------

The changes touch clock enables only. The eleven bench runs give the same
trace of every output at every clock edge on each change as on release 1.0
(``make port-compare`` against 6fe3b3d), so no cycle changed at any port and a
hit still takes 7 cycles.

1. The memory interface's root gate opens on its own busy term, a miss engine
   away from IDLE, or a victim-buffer entry that is Committed or draining. The
   victim buffer's opens on its own busy term, a busy miss engine, a checkpoint
   operation or BIST. Only a miss engine hands work to either unit, and it
   leaves IDLE at least one cycle before its first request to them, so its
   state flop opens their gates in time. Each miss engine also gets a leaf gate,
   opened by a queued entry, by its own state away from IDLE and in the cycle
   after it returns there (commit 525d762).
2. Each way's data and code capture flops, which loaded on every edge, get a
   leaf gate opened by a read of that way at the last edge (commit 33ae260).
   After change 1 they were the pipelines' largest term that did not follow the
   traffic, 2.3 mW a pipeline at one port in release-1.
3. After change 2 the line state was the largest term left in the pipelines
   at one port, 4.0 mW a pipeline, because all 448 flops of a bank were clocked
   whenever the bank's root gate was open. Each group of eight sets now has a
   leaf gate, opened by a write into the group and by the commit, rollback and
   BIST clear pulses, so a hit clocks 56 of them (commit 632c100).

Results
-------

Each change was synthesized, placed and routed from a clean build
(route-15, route-16 and route-17) and measured by ``make power-loads`` on the
routed layout with extracted wires at the typical corner (measure-16 to
measure-18). Power is the standard cells' alone. The macros drew 30.8 mW at
full load and 16.8 mW at one port in every run.

==========  ======  =========  =======  =========  =======  ========  =======  ================  ==========
Run         Change  Full load  Idle     One port   Idle     One port  Gated    Router setup /    GRT excess
                    mW         mW       mW         ratio    ratio     flops    hold (ns)         (tracks)
==========  ======  =========  =======  =========  =======  ========  =======  ================  ==========
release-1   none    109.266    4.644    75.238     4.3%     68.9%     96.5%    +0.157 / +0.058   78
measure-16  1       83.145     4.654    47.580     5.6%     57.2%     n/a      +0.191 / +0.094   97
measure-17  1, 2    78.890     4.683    43.206     5.9%     54.8%     n/a      +0.212 / +0.091   476
measure-18  1 to 3  66.950     4.909    36.138     7.3%     54.0%     96.5%    +0.172 / +0.094   49
==========  ======  =========  =======  =========  =======  ========  =======  ================  ==========

The gated share was counted only on the release-1 and route-17 layouts
(``make gated-share``: 15,114 of 15,658 flops behind gates on route-17, 87
gates of which 33 are root gates). The router's setup and hold are its own
reading after detailed routing. The global router's excess is the number of
tracks over its adjusted capacity after its last pass, every such edge with
free tracks. The change from 78 to 476 and back to 49 follows placement, which
moves with every netlist, and detailed routing ended with no violation in all
three runs.

By kind, in mW at each load (clock: clock-network cells and their nets;
internal and output: registers)::

  load        run          clock  internal   output  combinat   total
  full_load   release-1   28.040    62.893    1.998    16.311  109.266
  full_load   measure-18  16.048    32.985    1.828    16.066   66.951
  idle        release-1    2.266     2.334    0.000     0.019    4.644
  idle        measure-18   2.531     2.335    0.001     0.019    4.909
  one_port    release-1   21.382    44.437    1.114     8.280   75.238
  one_port    measure-18   9.901    17.077    1.027     8.108   36.137

Clock and register power fell by about half at both loads. Combinational and
output power are the work itself and did not move.

By unit, in mW (release-1 against measure-18)::

  unit                full_load          idle            one_port
                      before  after      before  after   before  after
  port0 to port3      21.485  21.580     0.120   0.104    6.119   6.045
  crossbars            3.610   3.557     0.001   0.001    1.980   1.953
  pipe0               14.643  12.221     0.002   0.002   10.109   7.414
  pipe1               16.500  12.910     0.003   0.003   11.225   7.803
  line state (both)   13.545   1.646     0.127   0.014    7.951   0.935
  miss queues          3.730   3.707     0.004   0.004    2.380   2.362
  miss engines        12.106   2.786     0.004   0.004   11.932   1.932
  victim_buffer       10.199   1.853     0.002   0.023   10.194   1.331
  mem_if               8.536   1.659     0.007   0.058    8.541   1.417
  control and test     3.352   3.495     3.184   3.348    3.245   3.407
  clock tree           1.562   1.538     1.192   1.349    1.561   1.537

The miss engines, the victim buffer and the memory interface fell from
30.8 mW to 6.3 mW at full load and to 4.7 mW at one port. What is left follows
the commits, after each of which the stores to Dirty lines go through an engine
to the writeback buffer and out over AXI. The line state fell by 88% and the
pipelines by 20 to 30%.

Floor
-----

The plan (section Power at partial load) now derives the floor from the ports
and the pipelines apart: one port keeps one of the four ports' branches open
and carries half of the pipelines' traffic. On measure-18 the idle share is
7.3%, the ports draw 32.1% of the full load above idle and the rest 60.6%, so
the floor is 7.3 + 32.1 / 4 + 60.6 / 2 = 45.6%. The one-port load takes 54.0%,
8.4 points above it. Of those, the pipelines and their queues run at 60 to 67%
of their full-load power instead of 50%, the engines, victim buffer and memory
interface at 70 to 85% (the commits' writebacks are the same under both loads),
and port 0 at 110% of its full-load figure.

Paths into the new enables
--------------------------

The routed checks now list the worst path into every gate's enable pin and
every root enable flop (``routed_MODE_CORNER_gate_enables.rpt``). On route-17,
func mode at the slow corner, after the tree and with extracted wires:

===================================================  ==========  ===============================================
Endpoint                                             Slack (ns)  Startpoint
===================================================  ==========  ===============================================
``u_clock_control.memory_gate_enable`` (D)           +1.863      ``u_mem_if.buffer_fill_active``
``u_clock_control.victim_gate_enable`` (D)           +4.061      ``u_mbist.active``
``g_pipe[0].u_pipe.u_engine_gate`` (GATE)            +1.547      ``g_pipe[0].u_pipe.u_miss_queue.valid[2]``
``g_pipe[1].u_pipe.u_engine_gate`` (GATE)            +2.391      ``g_pipe[1].u_pipe.u_miss_queue.valid[0]``
line-state group gates, worst (GATE)                 +0.273      ``g_pipe[0].u_pipe.d_request[81]``, to group 1 of bank 0
capture gates, worst (GATE)                          +5.457      ``g_pipe[1].u_pipe.data_read[0]``
===================================================  ==========  ===============================================

The root enables come from registered state, as the plan requires, and have
more than 1.8 ns to spare. The leaf enables are formed within the cycle. The
line-state group gates are the tightest, fed from the E stage's request
through the set decode of a store's mark, and the gate's clock pin is earlier
than its flops' by the leaf tree. Sign-off's worst setup path in release 1.0 ran from
``g_pipe[1].u_pipe.u_miss_engine.request[88]`` to
``u_victim_buffer.fetch_speculative`` (+0.204 ns). It is untouched, because the
new terms only widen the gates' enables.

What failed or went unchecked
-----------------------------

- The 40% target stays missed. The floor with two pipelines is 45.6% on this
  layout, so it can't be met without four.
- The gated share of route-15 and route-16 was not counted.
- The power figures rest on the kit's typical Liberty of the cells and the
  macros, and on the bench's windows of the full-load and one-port runs.

Route-9 to route-14: the functional mode's scan enable, the reworked RTL and the router's capacity
===================================================================================================

Run signoff-3 left the block SIGNOFF OPEN on route-6, with sign-off's port
skew check over its limit in two modes, the placed check 0.167 ns short with
ideal clocks, and the global router 356 tracks over its adjusted capacity.
These runs take each of those to its cause. Every run is the committed flow
of its time at eight threads, except where a row says otherwise.

The functional mode's scan enable
---------------------------------

Sign-off counts a register as a port register when a block port reaches it
without a register between. The ``func`` constraints left ``scan_en`` free, so
that the flow would repair hold on the shift paths, and through every scan
flop's select input nearly every register became a port register::

   fail port_skew/func/slow_1p08V_125C/clk: 0.72273 ns (at most 0.5),
        g_pipe[0].u_pipe.u_miss_engine.state[4]$_DFF_PP0_/CLK at 1.211, mean 1.934; 4 of 15469 port registers over

The mission holds ``scan_en`` at 0, as the ``mbist`` mode already did, so the
``func`` mode now does too. The layout flow reads its own constraints file,
which sources ``func`` and frees ``scan_en`` again, and the ``shift`` mode, with
``scan_en`` free, closes the shift paths in sign-off. Route-9 is route-6's flow
with only this change and the fixed outline. Synthesis reads the functional
constraints, so its netlist changed too. Sign-off's timing and clock checks
on route-9 (run clocks-6) counted 1,384 port registers in ``func`` instead of
15,469:

==========================================  ==========================  ==========================
Item (slow corner)                          route-6 (timing-4)          route-9 (clocks-6)
==========================================  ==========================  ==========================
port registers of ``clk`` in ``func``       15,469                      1,384
port skew, ``func``                         0.723 ns, 4 over            0.363 ns, none over
port skew, ``mbist``                        0.555 ns, 1 over            0.363 ns, none over
port skew, ``shift`` (limit 1.2 ns)         passed                      0.505 ns, none over
setup, worst of all modes and corners       +0.149 ns                   +0.013 ns
hold, worst of all modes and corners        +0.086 ns                   +0.089 ns
==========================================  ==========================  ==========================

Route-9 still clocked registers early, so its clock skew over all registers
stayed wide. Its setup margin came only from that early launch.

Long paths, mended in the RTL
-----------------------------

With ideal clocks, the placed check of the frozen RTL read these classes
(build of route-9, 1,006 worst paths)::

   -0.167  data macro A_DOUT -> data_capture           4 to 5 cells (enable mux and its buffers)
   -0.119  miss engine state -> line_state dirty       63 to 67 cells
   -0.093  u_ckpt_ctrl.apply_commit -> line_state      27 cells, a thousand loads across the spine
   -0.040  miss engine state -> accept                 through want_next, decoded from state_next

The RTL was changed, against its freeze, for these paths alone (commit
3866de4):

- The capture flops behind the data and code macros load at every edge
  straight from ``A_DOUT``. A macro holds its output until its next read, and
  every reader looks at the flops in the cycle after its read.
- ``want_next`` is decoded from the present state and the few inputs that move
  the engine between holding and releasing the bank, and ``active`` is a
  register. Assertions compare both with the decodes they replace.
- The merged store word's code is encoded beside the check. The encoder works
  on the uncorrected merge and adds the syndrome when the corrected bit lies in
  a byte that the store keeps. An assertion compares it with the old encoder at
  every merging write.
- Each bank's line state takes its own copy of the apply registers, loaded
  from terms that leave out ``start``, so no checkpoint pin reaches them.

No cycle changed at the ports. The placed check then read (same flow, same
ideal clocks):

==================================================  ==============  ==============
Path class                                          frozen RTL      reworked RTL
==================================================  ==============  ==============
data macro ``A_DOUT`` to ``data_capture``           -0.167          +0.289
code macro ``A_DOUT`` to ``code_capture``           -0.078          +0.339
miss engine state to line state                     -0.119          +0.707
miss engine state to ``accept``                     -0.040          +0.564
apply register to line state                        -0.093          +0.480
whole design, setup (route-10's own placed check)   -0.167          +0.218
==================================================  ==============  ==============

The flow's early launch was then taken out (route-10 on). Route-10 is the
reworked RTL alone, route-11 (build variant ``pw``) adds the leaf clock gates
of runs/power-1.rst, and route-12 is route-11 with the router's new capacity
below. The tree met setup without any register clocked early.

The router's capacity
---------------------

Every overflow that the global router reported was against its adjusted
capacity, with free tracks left on every edge, and almost all of it was on
Metal2, of which the flow offered the router 35%. On route-9 the overflow lay
at the mouths of the 60 um channels between the data and code macros of the
inner rows, where the bank street's wires turn toward the spine, and beside
the victim buffer. The channels were widened to 90 um. Probes of global
routing alone then read the rest (the clock-tree database of route-11, first
pass of the router, tracks over the adjusted capacity):

=================================================================  ============
Probe                                                              Overflow
=================================================================  ============
route-9, 60 um channels (first pass, then final)                   1,244 / 448
90 um channels, route-9's netlist (first pass)                     591
victim buffer moved west under the tag macros (first pass)         1,699
route-11 as built, Metal2 at 0.65 (first pass, then final)         1,660 / 1,392
Metal2 adjustment taken off inside the macro keep-outs             3,429 to 5,922
Metal2 at 0.55                                                     392
Metal2 at 0.50                                                     140
Metal2 at 0.45                                                     125
Metal2 at 0.50 and Metal3 at 0.40                                  69
route-12, the committed flow (first pass, then final)              116 / 78
=================================================================  ============

Moving the victim buffer under the tag macros only crowded the corridor above
it, and cutting the adjustment inside the keep-outs opened the macros' own
area to the router. Both were dropped. The flow keeps the floorplan's
adjustments for placement and gives the router half of Metal2 and 60% of
Metal3. Route-12's last global route left 78 tracks over on 77 edges, spread beside
the victim buffer's west end, at the pin edge of pipeline 1's bank 0 tag
macro and in the centre gap, each edge with free tracks. Detailed routing
ended with no violation. Zero overflow was not reached.

Port registers after the tree
-----------------------------

Sign-off's timing on route-12 (run timing-5) met setup (+0.030 ns) and hold
(+0.068 ns) but failed the port skew limit by one register::

   fail port_skew/func/slow_1p08V_125C/clk: 0.53035 ns (at most 0.5),
        g_pipe[1].u_pipe.data_capture[32]$_DFF_P_/CLK at 2.591, mean 2.06; 1 of 1370 port registers over

That flop heads a scan chain, so ``scan_in`` reaches its scan data pin and it
counts as a port register, and it sits on a late leaf of pipeline 1's gated
tree, where the spread behind that gate is 0.54 ns. After the macro clocks the
flow now finds every register that a block port reaches (``scan_en`` and
``scan_mode`` aside, as sign-off's functional mode holds them) and moves each
one more than 0.35 ns from their mean latency to the net of its own gated tree
whose driver comes nearest the mean. On route-12's clock-tree database that
moved this one flop (2.597 ns against a mean of 2.171 ns on placement
estimates). Route-13 is route-12 with this step.

Macro clock drivers
-------------------

Route-13's router read setup at 0.000 ns, and sign-off's timing of it (run
timing-6) missed by 0.019 ns on one read path::

   g_pipe[1].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro/A_DOUT[33] -> g_pipe[1].u_pipe.data_capture[97]$_DFF_P_/D
   clkbuf_6_7_0__000997_/X (sg13g2_buf_1)   slew 0.528 ns, delay 0.537 ns
   macro_clock_buffer_13/X (sg13g2_buf_8)   A_CLK at 2.33 ns, capture flop at 2.01 ns     -0.0189 slack (VIOLATED)

The macro's own buffer hung on a tree net driven by the smallest buffer,
which put the macro 0.3 ns behind its capture flops instead of ahead of them.
The flow now raises every tree buffer or inverter that drives a macro's clock
buffer to the eight-times size of its kind, after the macro clocks are tuned.
Route-14 is route-13 with this step.

Results
-------

The router's readings are at the slow corner with the scaled extraction.
Sign-off's readings are the worst of every mode and corner.

==========================================  ==========  ==========  ==========  ==========  ==========  ==========
Item                                        route-9     route-10    route-11    route-12    route-13    route-14
==========================================  ==========  ==========  ==========  ==========  ==========  ==========
placed check, ideal clocks (ns)             -0.167      +0.218      n/a         n/a         n/a         n/a
worst setup after the tree (ns)             n/a         -0.042      +0.161      +0.161      +0.159      +0.254
router's setup after routing (ns)           -0.015      +0.196      +0.093      +0.052      0.000       +0.157
router's hold after routing (ns)            +0.084      +0.097      +0.098      +0.098      +0.093      +0.094
sign-off setup (ns)                         +0.013      not run     not run     +0.030      -0.019      +0.204     
sign-off hold (ns)                          +0.089      not run     not run     +0.068      +0.077      +0.090    
sign-off port skew of ``clk`` (ns)          0.363       not run     not run     0.530       not run     0.314
global routing overflow, final (tracks)     448         557         1,392       78          54          78
macro clock advance, least and mean (ns)    n/a         0.14, 0.24  0.02, 0.30  0.02, 0.30  0.02, 0.30  0.23, 0.34
==========================================  ==========  ==========  ==========  ==========  ==========  ==========

The advance figures are the flow's own, on placement estimates after the
tree. The placed check of route-10 is that of the reworked RTL alone. Route-13
was timed by sign-off for timing only (run timing-6), which stopped at its
setup miss before its clock checks finished.

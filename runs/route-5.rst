Route-5 to route-8: scan-mode gates, sign-off's wire load in repair, and early launch
=====================================================================================

Run scanfix-1 mended the routed netlist's ``test=reset`` run by tying the
inferred leaf gates' test enable to ``scan_en``, and missed setup by 0.344 ns.
These runs put that change into the flow and closed the timing that it lost.
All four start from the same synthesis and placement. The flow is repeatable
at eight threads: the committed scan change alone reproduced scanfix-1's
repair figures exactly, and a second run of route-6's flow reproduced its
slacks.

Why the repair loop missed
--------------------------

Sign-off's parasitics files carry the slow corner's capacitance at 1.12 times
the extraction rules' and the fast corner's at 0.88 times (their ``C_UNIT``
lines, and sign-off's own note that the rules are nominal only). The router's
repair loop extracted at 1.0, so it saw the slow corner 11% light. Timed on
the layout of scanfix-1 with each set of parasitics, the worst path (miss
engine state into a code macro's data input) read:

==============================================  ==========
Parasitics                                      Slack (ns)
==============================================  ==========
router's extraction, nominal rules              +0.202
router's extraction, rules scaled by 1.12       -0.241
the same, with the technology's resistances     -0.265
sign-off's parasitics file                      -0.346
==============================================  ==========

The flow now writes copies of the rules scaled by corner, and the repair loop,
the hold repair after it and the routed checks extract with them and with the
technology's resistances. The worst slack of the design then read 0.06 ns
better than sign-off's, against 0.47 ns before.

The routed checks timed without wires
-------------------------------------

``make routed-checks`` extracted the layout but never handed the result to the
timer (warning STA-9772), so every routed check so far timed the layout with
no wire parasitics. On route-5 it read setup at +0.501 ns and hold at
-0.328 ns at the slow corner, where the design with its wires reads -0.289 ns
and +0.226 ns. This was the cause of the routed hold misses listed since
route-4, which sign-off never saw. The check now extracts for timing, and its
figures below agree with the repair loop's.

Early launch
------------

With sign-off's wire load the loop ended at -0.289 ns on route-5. Almost every
failing path started at one of a few registers, the miss engines' state above
all, and each of those sat on a late leaf of its gated tree, 0.4 ns to 0.6 ns
after the register it feeds, with about 1 ns of slack at its own inputs:

::

   launch 2.488  capture 1.887  g_pipe[1] miss engine state[2] -> accept[2]         -0.289
   launch 2.624  capture 1.575  g_pipe[1] data_capture[114]    -> code macro A_DIN   -0.207
   launch 2.132  capture 1.774  g_pipe[0] miss engine state[2] -> line_state dirty  -0.202

Route-6 gives each register that launches a failing path after the tree an
earlier clock from a buffer of its own, fed from a higher level of its tree,
by up to 0.5 ns and never more than its input slack less 0.3 ns. After the
tree and its repair the worst slack went from -0.517 ns to +0.007 ns. Sign-off
(run timing-4, ``--only timing,gatesim,antenna``) met setup and hold in every
mode and corner, but two registers broke the port skew limit:

::

   fail port_skew/func/slow_1p08V_125C/clk: 0.72273 ns (at most 0.5),
        g_pipe[0].u_pipe.u_miss_engine.state[4]$_DFF_PP0_/CLK at 1.211, mean 1.934; 4 of 15469 port registers over
   fail port_skew/mbist/slow_1p08V_125C/clk: 0.55502 ns (at most 0.5),
        u_ckpt_ctrl.apply_commit$_DFF_PP0_/CLK at 1.379, mean 1.934; 1 of 1383 port registers over

In the functional mode ``scan_en`` is free, so nearly every register is a
port register. Route-7 kept each advanced register within 0.35 ns of its
clock's mean latency, and route-8 within 0.42 ns. Both left the miss engine
state of pipeline 0 short of the advance it needs, and setup 0.08 ns short.
Sign-off's clock checks on route-7 (run clocks-5) were stopped unfinished to
free the machine. The flow keeps route-6's unbounded advance, and the port
skew misses are listed.

Results
-------

The router's and the routed checks' figures are at the slow corner with the
scaled extraction. Sign-off's figures are from run timing-4 on route-6, and
run signoff-3 repeated route-6 from the committed flow with the same slacks.

===================================  ===========  ===========  ===========  ===========
Item                                 route-5      route-6      route-7      route-8
===================================  ===========  ===========  ===========  ===========
worst setup after the tree (ns)      -0.517       +0.007       -0.418       -0.453
loop's own reading after routing     -0.289       +0.127       -0.080       -0.088
routed checks, setup, slow           -0.289       +0.127       -0.080       -0.088
routed checks, hold, worst           +0.042       +0.071       +0.073       +0.071
sign-off setup / hold (ns)           not run      +0.149 /     not run      not run
                                                  +0.086
sign-off port skew, clk, slow        not run      0.723 ns     stopped      not run
capacitance, slow                    not run      met          not run      not run
``test=reset`` on the final netlist  not run      passes       not run      not run
===================================  ===========  ===========  ===========  ===========

On route-6 sign-off found nothing under the pending rows of the capacitance
limit and of the ``test=reset`` run, so those rows were removed with the
routed hold rows of the project's check. The equivalence checker proved the
final netlist of route-6 equal to the RTL with ``scan_en`` alone held at 0,
which covers scan mode's capture.

quad-1: the derivative's first synthesis, layout and measurements
=================================================================

The derivative builds the block with four pipelines (``make VARIANT=quad``,
design file designs/asyut_l2_quad.json). Its first synthesis (quad-synth-1),
layout (quad-route-1) and measurements (quad-measure-1) decided two things: the
one-port ratio meets the specification without an RTL change, and the outline
that the floorplan script derived from the first synthesis is frozen as it
stands. The flow then ran again with the frozen outline (quad-route-2), and
every stage's database came out with the same checksum as in quad-route-1.

The landing rehearsal ci-14 then built both configurations side by side from a
clean clone of commit 4c197cd, in 1,145 s with their function checks, and
gave the same final DEF for the derivative (MD5
ed01f8b48e203ceff04cbf8f70f4dad8) and the same three files for the base as
below.

The base was built again in the same build after the change that lets a design
file set the pipeline count. Its synthesized netlist (MD5
a8ae43f65b48e02361b3b92e304214bd), final DEF (c1b09b6ebeacc2b5070a539f78ac50eb)
and final netlist (33d20a7394556309ddd22996f9651166) are byte for byte those of
release-2.

Synthesis
---------

=======================  ==========================  ==========================
Figure                   Base (release-2)            Derivative (quad-synth-1)
=======================  ==========================  ==========================
cells                    98,244                      142,286
registers                15,658                      21,907
cell area                1.520 mm2                   2.182 mm2
macro area               1.816 mm2                   1.816 mm2
estimated worst slack    +0.06 ns                    +0.01 ns
=======================  ==========================  ==========================

The estimate's worst path runs from pipeline 0's way register through the tag
check into its miss engine's line code (report_estimate, +0.012 ns). The
locked ``cells`` figure of 267,000 is twice the first synthesis with four
pipelines in run synth-1.

Floorplan and placement
-----------------------

The floorplan script derived a die of 3357.60 um by 2109.24 um (7.08 mm2) at
62.0% starting utilization, with a spine of 872.5 um and zones of 423.8 um
(west), 282.2 um (centre gap) and 408.8 um (east). The plan's section
Derivative with four pipelines gives the derivation. Placement held 162,856
components. Its timing on estimated wires at the slow corner, with scan flops,
clock gates, 5% OCV and 0.25 ns of setup uncertainty::

   paths read 936, failing 0, worst 0.443 ns
   g_pipe[3].u_pipe  g_pipe[3].u_pipe  71   0.443  2 yes
   g_pipe[0].u_pipe  g_pipe[0].u_pipe  97   0.444  2 yes
   worst slack min 0.162

Routing
-------

The global router left 235 tracks over the adjusted capacity on 232 gcell
edges, each with free tracks (49 on release-2), and detailed routing ended
with no violation and no antenna fault. The routed checks time each mode at
each corner on extracted wires:

=======  ==============  ===========  ==============  ===========
Mode     Setup, slow     Hold, slow   Setup, fast     Hold, fast
=======  ==============  ===========  ==============  ===========
func     +0.255 ns       +0.275 ns    +2.392 ns       +0.091 ns
shift    +0.748 ns       +0.275 ns    +4.559 ns       +0.069 ns
mbist    +0.255 ns       +0.275 ns    +2.392 ns       +0.091 ns
=======  ==============  ===========  ==============  ===========

Power and drop
--------------

``make power-loads`` simulated the three loads on the routed netlist and timed
them at the typical corner with extracted wires (quad-measure-1)::

   full_load   cells 90.750 mW   macros 45.775 mW   all 136.524 mW
   idle        cells  5.244 mW                      5.8% of full load
   one_port    cells 35.183 mW   macros  9.421 mW   38.8% of full load

==============  ================  ===================
Figure          Base (route-17)   Derivative
==============  ================  ===================
full load       66.95 mW          90.75 mW
idle            7.3%              5.8%
one port        54.0%             38.8%
==============  ================  ===================

One port draws 38.8% against the specification's 40%, within the 38% to 44%
that the plan expected. Each of the four pipelines, with its queue, engine and
line state, draws 4.3 to 4.9 mW in the one-port run, 37.7% to 42.3% of its
full-load figure, against the quarter that its traffic would give. The
ports other than port 0 draw almost nothing. The margin to the limit is 1.2
points, so the root gates were not split and the RTL was left as it is.

``make ir-drop`` solved both rails with the full load's window activity and
the five TopMetal1 taps of each rail at the quarter points and centre of the
new outline::

   VDD at 1.25 x: 11.43 mV, 0.952% of 1.20 V, 47.6% of the limit
   VSS at 1.25 x: 10.68 mV, 0.890% of 1.20 V, 44.5% of the limit

The final stage's grid report, given the same full-load instance powers
(quad-route-2), reads 15.0 mV (1.25%) on VDD and 14.9 mV (1.24%) on VSS at
full load, 1.56% and 1.55% at 1.25 times. That is 1.64 and 1.74 times the
project's solver, against 1.80 and 1.87 times on release-2. Every reading is
within the 2% limit, so the strap pitch was not changed.

Own checks of the routed derivative
-----------------------------------

Every own check of the base ran on the derivative's final layout in the
project's build (``make ... VARIANT=quad``), and each passed:

- Equivalence: the final netlist against the RTL with the derivative's define,
  EQUIVALENT in 70 s with only ``scan_en`` held (quad-eq-1).
- Netlist simulations (quad-netsim-1): eight chains of 2,728 or 2,729 flops
  flush in 2,825 shift cycles, 18 control outputs are known for 600 cycles after
  reset, and the BIST through the TAP passed on all 21 macros. Each fault case
  failed as it must (chain 3 broken, ``ckpt_lost`` without reset, the eight code
  macros with a stuck bit).
- Gated flops: 21,353 of 21,907 (97.5%), 103 gates of which 35 at the root. With
  every gate of pipeline 0 bypassed the share falls to 82.2%, which fails.
- Layout figures (quad-measure-2): starting utilization 62.0%, 66.1% after
  routing, and the clock figures below. The fault case without the victim
  buffer's clock failed as it must.
- TopMetal2: no shape on the layer in the GDS, and the fault case was caught at
  4.000 um.
- Hand-off views: GDS, abstract LEF, netlists with and without supplies,
  Liberty and SPEF at three corners and SDC of each mode, 13 views, with 1,086
  ports agreeing in the netlist, the LEF and the three Liberty files. The LEF
  without ``jtag_tdo`` failed as it must.
- The floorplan check held the placed derivative to its frozen outline, its
  macros, keep-outs, pin sides, ten taps, routing layers and chains, and refused
  both of its fault cases. Early sign-off passed on the placed DEF.

=========  =======  ========  ========  ========  ========
Corner     Clock    Pins      Mean      Skew      Macros ahead of their flops
=========  =======  ========  ========  ========  ========
slow       clk      21,732    2.488 ns  0.339 ns  0.172 to 0.599 ns, 0.390 ns on average
fast       clk      21,732    1.166 ns  0.218 ns  0.061 to 0.235 ns, 0.157 ns on average
=========  =======  ========  ========  ========  ========

The function checks of the sign-off command on the derivative's RTL (run
quad-function-1) passed the lock, design, bench (11 of 11 runs, 4000 hits per
1000 cycles, hit latency 7) and coverage (100% of lines and branches) checks,
and failed the mutant check: 22 of 30 and 14 of 20 mutants caught (73.3% and
70.0%, and 73.3% and 65.0% by the main bench alone), against 26 and 14. Its survivors sit mostly in the error paths of the
miss engines (five of them in pipeline 3's or read by it), in the victim
buffer's reservations and in the line-state marks. Why the main bench misses
them with four pipelines was not traced here. The engine testbench answers
seven of them (tests/engine/README.rst): with it the check passes on the
derivative with 26 of 30 and 17 of 20 (run mutants-quad-2) and on the base with
27 of 30 and 17 of 20 (run mutants-base-1). The main bench alone, which binds at
a release, still gives 73.3% and 65.0% on the derivative.

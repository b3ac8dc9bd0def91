route-1: the first clock tree and routing
=========================================

The placed block of ci-2 was taken through the clock tree, global and
detailed routing, fillers and GDS with the stock flow steps on the router,
and timed by the sign-off command (``--only timing``, run timing-1). The
flow took about ten minutes from synthesis to GDS on eight threads.

Clock tree
----------

The 13 root gates were placed at the trunk end in the centre of the core
(1535 um, 964 um), and the tree builder drove the trunk from the north pin.
The 42 clock pins of the macros were taken off their gated nets before the
tree was built, so that the tree balanced the flops alone. After it, each
macro got a buffer of its own beside its clock pin, fed from the level of
its gate's tree whose estimated arrival was nearest 0.5 ns ahead of the
flops::

   [INFO CTS-0018]     Created 2731 clock buffers.
   [INFO CTS-0901]  Latency 2014.1 - 2104.2 ps, skew 90.1 ps, largest slew at a register 85.4 ps

Routing
-------

Global routing ended with 1,583 tracks over the adjusted capacity on 1,168
edges, all with free tracks beside them, and detailed routing ended with no
violation and no antenna violation after 65 s.

What sign-off found
-------------------

==========================================  ==============================  ==========================
Item                                        Flow's routed check             Sign-off (timing-1)
==========================================  ==============================  ==========================
setup, func, slow                           +0.586 ns                       -0.295 ns, 85 endpoints
hold, func, slow                            -0.360 ns                       met
clock fanout                                not checked                     9 at one clock buffer
port buffers                                not checked                     scan_in[4] has none
==========================================  ==============================  ==========================

- The misses are paths into the macros' inputs, such as the check bits of a
  store into the code macro (``code_capture`` to ``A_DIN``). Sign-off
  extracted the macros 0.83 ns ahead of their flops where the placement
  estimate had given 0.39 ns, so these paths lost more than planned.
- The flow's estimates took each via at 2 ohm, where the technology LEF and
  sign-off take 20 ohm, and its extraction used the platform's other rule set
  at nominal RC, where sign-off uses ``IHP_rcx_patterns.rules`` with 12% more
  capacitance at the slow corner.
- A macro's buffer had been hung on a tree net that already drove eight
  loads.
- A repair had removed the buffer of ``scan_in[4]``.

Changes for route-2
-------------------

- The flow extracts with sign-off's rules, and the estimates from the clock
  tree on carry the slow corner's 12% of capacitance. The via resistance
  was tried at the LEF's value, which gave a tree latency of 4.9 ns in the
  estimates against 2.4 ns extracted, and was put back.
- Macro buffers are hung only on nets with fewer than eight loads, and on
  nets of the tree's own polarity, since the tree is also built of
  inverters.
- The aim of the macro advance on placement estimates was lowered to
  0.25 ns.
- Inputs without a port buffer get one after the tree.
- The routed design gets an ECO stage: the router's own repair loop mends
  the misses of the extracted wires and routes again.

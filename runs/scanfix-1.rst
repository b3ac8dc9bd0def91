scanfix-1: the leaf gates' test enable on scan_en
=================================================

The routed netlist fails the bench run ``test=reset`` from every start
(signoff-1), while the synthesized netlist passes. The run's last case puts
the block in scan mode with ``scan_en`` low, pulses the resets, and returns to
functional mode for a load, which never completes. The scan swap ties the
test enable of every clock gate that synthesis inferred to ``scan_mode``, so
in scan mode those gates stay open and their registers load on every edge,
where the RTL's registers hold. The synthesized netlist still has the gates'
test enables tied low.

The flow was run as the build variant ``scanfix`` with the swap tying the
inferred gates' test enable to ``scan_en`` instead, so that they open for
shifting alone. The root gates, which the RTL instantiates, kept
``scan_mode``. It was checked with the equivalence checker and with
``signoff run --only gatesim,timing,antenna -D variant=scanfix``:

=========================================  ====================  ========================
Item                                       route-4 (signoff-2)   scanfix
=========================================  ====================  ========================
``test=reset`` on the routed netlist       fails                 passes (gatesim 22 of 22)
equivalence with only ``scan_en`` held     not run               EQUIVALENT, exit 0
setup, func and mbist, slow                met                   -0.344 ns, 486 endpoints
capacitance, slow                          304.8 fF of 300 fF    met
antenna                                    met                   met
=========================================  ====================  ========================

The change mends the netlist's behaviour in scan mode, and the equivalence
proof now covers scan mode's capture. It also moved the placement: the worst
paths are again those into the code macros' data inputs, now from the miss
engine's state, and the routed repair loop ended 0.12 ns beyond its own
extraction where route-4 ended 0.28 ns beyond it. The change stays out of the
flow until a run closes setup with it, and the failing bench run stays listed.

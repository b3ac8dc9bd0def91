early-1: early sign-off on the place-5 layout
==============================================

The early run of the sign-off command was made on the placed DEF of place-5,
in all three modes and both corners, with ideal clocks. The committed
sign-off configuration does not list the modes yet and the design file did not
exist at the time, so the run used a configuration kept under the build
folder. It differs from the committed one only by the ``[[mode]]`` entries for
``func``, ``shift`` and ``mbist`` (each naming its file in ``constraints/``)
and by a design file with the RTL list, the three clocks and the three resets.
The integrator's entries are needed before ``make early`` can run on the
committed files.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 226 s
    PASS  constrained  26 of 26 items passed, 227 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, jtag_trst_n, rst_n
    PASS  sdc          34 of 34 items passed, 229 s
    figures: timed_endpoints=1.7987e+05 exceptions=11 excepted_endpoints=8692 max_delays_ns=8
    SIGNOFF PARTIAL asyut_l2 (not signed off): 4 passed; not applicable: placement

An earlier early run on a place-2 layout gave the same verdict. The first
placements had left the first stage of the core and control reset
synchronizers unconstrained, since the resets had no input delay; each reset
pin now has a zero input delay on its own clock, under the one-period bound.

The note on the resets is expected: the specification gives them no port
budget, only the bound on an asynchronous input.

Committed configuration
-----------------------

Run ci-1 (``make ci-flow`` on the RTL with ``PIPELINES = 2`` as its default,
102,820 synthesized cells) took the same flow through placement, the floorplan
check and its fault case, and then ran the early check on the committed
configuration. Without ``[[mode]]`` entries the command reads one mode from
the design file, and the ``sdc`` check fails::

    FAIL  sdc          13 of 14 items passed, 168 s
            fail unmatched: 4 tighter limits bind nothing (optional = true where only some variants have it): [[timing.clock]] mbist matches no mode, [[timing.clock]] shift matches no mode, [[timing.port]] shift matches no mode, [[timing.port]] mbist matches no mode

The locked limits name the ``shift`` and ``mbist`` modes, so this miss stays
until the configuration lists the three modes, with which early-1 passed. The
note that ``scan_mode`` is held at one value in every mode also belongs to the
one-mode reading, since ``shift`` holds it at 1.

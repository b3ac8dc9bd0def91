ci-2: the landing check from a clean clone, with equivalence
=============================================================

The landing check ``.ci/run`` was run on a fresh clone of commit 0965b7c, with
an empty ``build`` folder and an empty home folder, as a runner gives them. It
ran ``make ci``: the sign-off command's function checks, the flow through
placement with its checks and early sign-off, and the equivalence check. It
passed in 389 s on 8 threads.

Steps and times
---------------

======================================  ========  ==================================================
Step                                    Time (s)  Result
======================================  ========  ==================================================
Function checks (lock, design, bench)   58        PASS design and bench, lock not applicable
Synthesis and netlist into database     34        102,820 cells, 15,646 registers
Floorplan, scan swap and grid           28
Placement, stitching and repair         62        118,678 instances, 8 chains of 15,566 flops
Placed timing                           10        setup +0.084 ns, hold +0.102 ns, TNS 0
Floorplan check                         11        passed
Floorplan check on a turned macro       12        refused, as it must be
Early sign-off                          131       SIGNOFF PARTIAL, 3 passed
Flow gate                               1         passed
Equivalence                             42        EQUIVALENT, exit 0
Total                                   389
======================================  ========  ==================================================

The placed figures equal those of ci-1, since the RTL, the constraints and the
flow gave the same netlist.

In the clone, the sign-off command's ``lock`` check reported nothing to compare
in both the function and the early run, because the locked limits are kept
outside the repository and a scratch clone has no copy beside it. In the
project's own checkout the same check runs and passes.

Early sign-off::

    N/A   lock         (no locked copy beside the scratch clone, so nothing was compared)
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 128 s
    PASS  constrained  26 of 26 items passed, 129 s
            note: timed by set_max_delay alone, with no port budget: cfg_rst_n, jtag_trst_n, rst_n
    PASS  sdc          34 of 34 items passed, 130 s
    figures: timed_endpoints=1.4763e+05 exceptions=11 excepted_endpoints=8294 max_delays_ns=8

Early sign-off found nothing to fix in the constraints or the flow, and no
limit was changed. Every output port, ``jtag_tdo`` among them, is driven by a
port buffer of the flow or by a tie cell; ``jtag_tdo`` has ``sg13g2_buf_8``.

Equivalence
-----------

The equivalence check compares the last netlist of the flow, the placed one
with its scan chains stitched, against the RTL, with the settings that the
tools' README lists under "Equivalence". It proved them equal, with the
scan enable and scan mode inputs held at 0, the 21 macros compared at their
pins, and registers free to be merged or moved. The checker's verdict is among the
tools' log excerpts.

The proof leaves these unchecked:

- Scan mode. With ``scan_mode`` free the check fails on the same netlist, since the scan swap
  ties the test enable of every inferred clock gate to ``scan_mode`` and the
  RTL has no such path. The stitched chains are counted by the floorplan
  check, not proved.
- Glitches and races on clocks and resets, which the checker does not look
  for in a design with three clocks.
- The values that the RTL leaves unknown in the miss queue's pick, which the
  netlist may fill as it likes.
- The insides of the SRAM macros.

Fault case
----------

The same placed netlist, rebuilt byte for byte in the main checkout, was
checked with the same job after one gate, the NAND ``_088612_``, was made a
NOR. The checker
found the two not equivalent, with a difference at
``g_pipe[0].u_pipe.g_bank[0].u_tag_ram.u_macro.A_ADDR[4]`` and that gate as
its suspect, and exited 1. A run of the target with the checker replaced by
``false`` failed with "no verdict" and "exit 1, not proved".

Bench in the simulator
----------------------

``make bench`` on the same clone ran the eleven bench runs of ``design.json``
in the simulator with seed 1, and all passed in 12 s. It is not part of the
landing check. A run of an unknown test, ``+test=nosuch``, ended with
BENCH FAIL and the target failed.

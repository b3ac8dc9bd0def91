signoff-7: the whole sign-off run on route-17
=============================================

Route-17 is the layout of the three gating changes of runs/power-2.rst, built
again from commit 9d26227, whose RTL differs from route-17's only in a comment.
The rebuilt DEF and netlist were byte for byte those of route-17. Its whole
sign-off run (``signoff run signoff/asyut_l2.toml --record -j 4``) passed every
check but one, and renewed ``runs/signoff.csv``::

   PASS  slack        60 of 60 items passed, 3332 s
   PASS  power        5 of 5 items passed, 3470 s
   PASS  lvs          12 of 12 items passed, 3950 s
   ERROR mutants      0 of 1 items passed, 4031 s
           error run: the bench does not build: %Error: tests/gating/asyut_gate_contract.sv:186:23: Can't find definition of scope/variable: 'u_clock_control'
   PASS  drc          3 of 3 items passed, 4068 s
   PASS  ir           2 of 2 items passed, 4606 s
   PASS  gatesim      22 of 22 items passed, 4769 s
   PASS  clocks       30 of 30 items passed, 5536 s
   SIGNOFF FAIL asyut_l2 (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The mutant check simulates each mutant on a flat netlist of the design, in
which ``u_clock_control`` and every other instance are gone, and the clock-gating
testbench binds its contract and case monitor to such instances. Its coverage
check, which builds the RTL as written, had run the same bench and passed. The
block for that bench in sign-off's configuration now leaves the contract and
the monitor out (``GATING_PORTS_ONLY``), so that sign-off judges its runs at the
ports, while ``make gating-bench`` keeps both (commits b601376 and e0030a7).

An earlier start of this run (signoff-6, on route-17 itself) was killed by the
kernel when free memory ran out, with two runs of the kit's extra rules beside
it. Every check that had ended by then had passed.

Figures
-------

==========================  ======================================  ======================================
Figure                      signoff-7 (route-17)                    signoff-5 (route-14, release 1.0)
==========================  ======================================  ======================================
setup slack                 +0.194 ns                               +0.204 ns
hold slack                  +0.088 ns                               +0.090 ns
clock latency               2.22 ns at the slow corner              2.21 ns
clock skew, port skew       0.458 ns, 0.302 ns                      0.432 ns, 0.314 ns
clock slew at registers     65 ps at the typical corner             82 ps
power at full load          97.1 mW (67.8 cells, 29.2 macros)       137.6 mW (108.3 cells, 29.2 macros)
static IR drop              0.61% (7.3 mV), limit 1.6%              0.82% (9.9 mV)
placed cells                120,882 (90,981 logic cells)            119,909 (91,687 logic cells)
wire length                 9.60 m, 967,673 vias                    9.65 m, 955,200 vias
==========================  ======================================  ======================================

Worst paths
-----------

In the functional and BIST modes the worst setup path at the slow corner is a
512x64 read into its capture flop, +0.194 ns, now through the capture gate::

   Startpoint: g_pipe[1].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro
   Endpoint: g_pipe[1].u_pipe.data_capture[100]$_DFF_P_
        2.2779 ^ macro_clock_buffer_13/X (sg13g2_buf_8)
        2.2791 ^ g_pipe[1].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro/A_CLK
        9.0986 ^ g_pipe[1].u_pipe.g_bank[0].g_way[1].u_data_ram.u_macro/A_DOUT[36]   (read, 6.82 ns)
        9.4898 ^ g_pipe[1].u_pipe.data_capture[100]$_DFF_P_/D
        9.6767 ^ g_pipe[1].u_pipe.g_bank[0].g_way[1].u_capture_gate.u_cell/GCLK
       10.1287 ^ g_pipe[1].u_pipe.data_capture[100]$_DFF_P_/CLK
       -0.2500   clock uncertainty, -0.3506 library setup time
        0.1936   slack (MET)

The worst hold path at the fast corner, in all three modes, is a scan link
from an LRU flop into the scan input of a miss engine's tag view, +0.088 ns::

   Startpoint: g_pipe[0].u_pipe.g_bank[0].u_line_state.group_lru[4][3]$_DFFE_PP0P_
   Endpoint: g_pipe[1].u_pipe.u_miss_engine.view[32]$_DFFE_PP_
        0.8996 ^ .../group_lru[4][3]$_DFFE_PP0P_/CLK   (behind g_group[4].u_gate)
        1.0534 v g_pipe[1].u_pipe.u_miss_engine.view[32]$_DFFE_PP_/SCD
        1.0347 ^ g_pipe[1].u_pipe.u_miss_engine.view[32]$_DFFE_PP_/CLK   (behind u_engine_gate)
        0.0500   clock uncertainty, -0.0956 library hold time
        0.0880   slack (MET)

In the shift mode the worst setup path is ``rst_n`` to the recovery pin of a
line-state flop under its maximum delay, +1.447 ns. Sign-off's worst setup path
of release 1.0, from ``g_pipe[1].u_pipe.u_miss_engine.request[88]`` to
``u_victim_buffer.fetch_speculative``, is no longer the worst.

Open items
----------

- The mutant check was run again alone with the ports-only block (mutants-9, ``--only mutants``): PASS, 86.7% and 85%, 26 of 30 and 17 of 20 caught. Its new survivor, an LRU write without its touch, had first lived through the landing rehearsals ci-8 and ci-9 and is now caught by ``lru_order`` (tb/README.rst). A whole sign-off run with the block as it is now has not been made.
- one_port_ratio, the project's own row: 54.0% against 40% (run measure-18 on
  route-17, runs/power-2.rst).
- Global routing leaves 49 tracks over the adjusted capacity on its last pass,
  one track on each of 49 edges, every one with free tracks. They are scattered
  over the capture flop rows beside the macros' pin edges and the bank streets'
  ends, and detailed routing ended with no violation.

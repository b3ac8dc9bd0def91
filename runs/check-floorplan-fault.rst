check-floorplan-fault: the floorplan check on a turned macro
============================================================

The floorplan check was run on a copy of the placed DEF of place-2 in which
the victim buffer's orientation was changed from N (R0) to E (R90). The edit
is kept as a sed script with the test cases, and ``make check-floorplan-fault``
repeats it and passes only if the check fails for that macro.

The check refused the DEF with five faults, all caused by the turned macro::

    FAIL macro g_pipe\[1\].u_pipe.g_bank\[0\].g_way\[0\].u_data_ram.u_macro faces u_victim_buffer.u_data_ram.u_macro with its pins
    FAIL macro g_pipe\[1\].u_pipe.g_bank\[0\].g_way\[1\].u_data_ram.u_macro faces u_victim_buffer.u_data_ram.u_macro with its pins
    FAIL macro g_pipe\[1\].u_pipe.g_bank\[0\].u_tag_ram.u_macro faces u_victim_buffer.u_data_ram.u_macro with its pins
    FAIL macro u_victim_buffer.u_data_ram.u_macro is E, only R0 (N) and MX (FS) are allowed
    FAIL 1511 cells inside a macro keep-out, such as _115484_ at u_victim_buffer.u_data_ram.u_macro
    5 failed

Turned by 90 degrees, the 784 um long macro stands upright across the spine,
so it also blocks the pin edges of three bank 1 macros and overlaps cells
placed around its real outline. The unchanged DEF passed every item of the
check in the same run.

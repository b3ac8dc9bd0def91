source $::env(PROJECT_ROOT)/flow/macro_clock.tcl
source $::env(PROJECT_ROOT)/flow/root_gates.tcl
source $::env(PROJECT_ROOT)/flow/platform/rc.tcl

place_root_gates
detach_macro_clocks

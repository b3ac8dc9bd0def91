source $::env(PROJECT_ROOT)/flow/supply_taps.tcl

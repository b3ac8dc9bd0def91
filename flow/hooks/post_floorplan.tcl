source $::env(PROJECT_ROOT)/flow/scan_swap.tcl

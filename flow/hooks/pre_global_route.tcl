source $::env(PROJECT_ROOT)/flow/platform/rc.tcl

source $::env(PROJECT_ROOT)/flow/scan_stitch.tcl

source $::env(FLOORPLAN_DIR)/macros.tcl

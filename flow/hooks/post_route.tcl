# ECO ON THE ROUTED DESIGN
# The design as routed is kept, and the hold and setup misses of the extracted wires are mended on it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
source $::env(PROJECT_ROOT)/flow/platform/rc.tcl
set_propagated_clock [all_clocks]
source $::env(ROUTED_REPAIR_TCL)

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

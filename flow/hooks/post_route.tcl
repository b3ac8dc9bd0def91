# ECO ON THE ROUTED DESIGN
# The design as routed is kept, and the hold and setup misses of the extracted wires are mended on it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
source $::env(PROJECT_ROOT)/flow/platform/rc.tcl
set_propagated_clock [all_clocks]
source $::env(ROUTED_REPAIR_TCL)

# Sign-off's antenna check reads some nets into macro pins over the limit that the router's own check
# passes, so the router keeps a fifth below the limit and routes the repaired nets again.
repair_antennas -ratio_margin 20
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ECO ON THE ROUTED DESIGN
# The design as routed is kept, and the hold and setup misses of the extracted wires are mended on it.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb
source $::env(PROJECT_ROOT)/flow/platform/rc.tcl
set_propagated_clock [all_clocks]
source $::env(ROUTED_REPAIR_TCL)

# HOLD AT EACH CORNER
# The repair loop times both corners on one extraction at the slow corner's capacitance, so hold is
# checked again on each corner's own wires, mended where it falls short, and the changed nets routed.
foreach corner {slow fast} {
    extract_parasitics -ext_model_file $::env([string toupper $corner]_RCX_RULES) -lef_res
    write_spef $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -hold -hold_margin 0.05
detailed_route

# Sign-off's antenna check reads some nets into macro pins over the limit that the router's own check
# passes, so the router keeps a fifth below the limit and routes the repaired nets again.
repair_antennas -ratio_margin 20
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt

extract_parasitics -ext_model_file $::env(SLOW_RCX_RULES) -lef_res -for_timing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(PROJECT_ROOT)/flow/macro_clock.tcl
source $::env(PROJECT_ROOT)/flow/port_buffers.tcl
source $::env(PROJECT_ROOT)/flow/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/port_skew.tcl

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
source $::env(PROJECT_ROOT)/flow/platform/rc.tcl
estimate_parasitics -placement

# CONTROL CLOCK
balance_control_clock
detailed_placement

# MACRO CLOCKS
attach_macro_clocks
detailed_placement
tune_macro_clocks 6
strengthen_macro_sources
detailed_placement
estimate_parasitics -placement
report_macro_clocks

# PORT REGISTERS
balance_port_registers clk 0.35

# REPAIR
buffer_bare_inputs
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_macro_clocks
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

foreach liberty $::env(SLOW_LIBS) {
    read_liberty $liberty
}
read_db $::env(STAGE).odb
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# SUMMARY
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PATHS
set report $::env(REPORT_DIR)/placed_paths.rpt
report_checks -path_delay max -group_path_count 300 -endpoint_path_count 1 -digits 3 \
    -fields {fanout cap slew} > $report
report_checks -path_delay min -group_path_count 50 -endpoint_path_count 1 -digits 3 \
    > $::env(REPORT_DIR)/placed_hold.rpt
check_setup -verbose > $::env(REPORT_DIR)/check_setup.rpt

# LEGALITY AND SUPPLY
check_placement -verbose > $::env(REPORT_DIR)/check_placement.rpt
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} result]} {
        puts "supply check: $net failed: $result"
    } else {
        puts "supply check: $net connected"
    }
}

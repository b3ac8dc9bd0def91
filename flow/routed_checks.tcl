foreach liberty $::env(CORNER_LIBS) {
    read_liberty $liberty
}
read_db $::env(STAGE).odb

# The port budgets count from the mean clock arrival through the tree, so the constraints are read a
# second time once the wires are extracted and the clocks propagated.
source $::env(PROJECT_ROOT)/flow/platform/rc.tcl
extract_parasitics -ext_model_file $::env(CORNER_RULES) -lef_res -for_timing
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]

# SUMMARY
puts "corner $::env(CORNER) mode $::env(MODE)"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PATHS
set prefix $::env(REPORT_DIR)/routed_$::env(MODE)_$::env(CORNER)
report_checks -path_delay max -group_path_count 100 -endpoint_path_count 1 -digits 3 \
    -fields {fanout cap slew} > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -digits 3 \
    -fields {fanout cap slew} > ${prefix}_hold.rpt
check_setup -verbose > ${prefix}_check_setup.rpt

# GATE ENABLES
# A root gate latches an enable flop loaded an edge ahead, and a leaf gate takes its enable within the
# cycle, so the worst path into each gate and each enable flop is listed apart.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*" *]
set gate_enables [concat [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] \
    [get_pins -of_objects [get_cells u_clock_control.*gate_enable*] -filter "lib_pin_name == D"]]
puts "gate enables: [llength $gate_enables]"
report_checks -path_delay max -to $gate_enables -group_path_count 1000 -endpoint_path_count 1 -digits 3 \
    -format end > ${prefix}_gate_enables.rpt
report_checks -path_delay max -to $gate_enables -group_path_count 1000 -endpoint_path_count 1 -digits 3 \
    -fields {fanout cap slew} >> ${prefix}_gate_enables.rpt

# WIRING
if {$::env(CORNER) == "slow" && $::env(MODE) == "func"} {
    check_placement -verbose > $::env(REPORT_DIR)/routed_check_placement.rpt
    check_antennas -report_file $::env(REPORT_DIR)/routed_antennas.rpt
    set unrouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] == "NULL"} {
            incr unrouted
            puts "unrouted net [$net getName]"
        }
    }
    puts "unrouted nets: $unrouted"
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} result]} {
            puts "supply check: $net failed: $result"
        } else {
            puts "supply check: $net connected"
        }
    }
}

foreach liberty $::env(CORNER_LIBS) {
    read_liberty $liberty
}
read_db $::env(STAGE).odb

# CONSTRAINTS WITHOUT DRIVING CELLS
# write_timing_model counts the clock port's driving cell into every arc, so the model is made from a
# run-time copy of the constraints without set_driving_cell.
set copy_dir $::env(WORK_DIR)/constraints
file mkdir $copy_dir
set dropped 0
foreach sdc [glob $::env(PROJECT_ROOT)/constraints/*.sdc] {
    set handle [open $sdc]
    set kept {}
    foreach line [split [read -nonewline $handle] "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} {
            incr dropped
        } else {
            lappend kept $line
        }
    }
    close $handle
    set handle [open [file join $copy_dir [file tail $sdc]] w]
    puts $handle [join $kept "\n"]
    close $handle
}
if {$dropped == 0} {
    error "constraints/ holds no set_driving_cell line: find how the inputs' drive is set and leave it out of the copy"
}
puts "constraints: $dropped set_driving_cell lines left out of the copy in $copy_dir"

# PARASITICS
# The timer takes the extraction only from a SPEF, so the hand-off SPEF is written and read back.
extract_parasitics -ext_model_file $::env(CORNER_RULES) -lef_res
write_spef $::env(SPEF)
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $copy_dir/func.sdc
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# TIMING MODEL
write_timing_model -library_name $::env(DESIGN)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(LIBERTY)

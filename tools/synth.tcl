# LIBRARIES
set_thread_count $::env(SYNTH_THREADS)
foreach liberty $::env(SYNTH_LIBERTY) {
    read_liberty $liberty
}
foreach lef $::env(SYNTH_LEF) {
    read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $assignment
}
foreach define $::env(SYNTH_DEFINES) {
    lappend parameters -define $define
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters $::env(SYNTH_FILES)

# REGISTERS AND CLOCK GATES
# Registers keep their source names and polarity, so the RTL check and equivalence can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE)

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
set out $::env(SYNTH_OUT)
synthesize -stages $out/stages
write_netlist $out/asyut_l2.v
write_hints $out/hints

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_design_area > $out/area.txt
report_estimate -path_count 20 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_memories > $out/memories.txt

foreach liberty $::env(CORNER_LIBS) {
    read_liberty $liberty
}
read_db $::env(STAGE).odb
read_spef $::env(CORNER_SPEF)

# The port budgets take their reference pin from the clock arrivals through the tree, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc $::env(SDC)

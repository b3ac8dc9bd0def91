# Misses that only extraction shows are mended on the routed design. The router's own repair loop
# extracts at the slow corner's capacitance, as sign-off does, and with the technology's resistances,
# which read the worst slack of run scanfix-1 0.06 ns better than sign-off did, against 0.47 ns better
# with the nominal rules. The loop aims 0.15 ns further to cover the rest.
# The core has room (free area 69% of the cell area in that run), so the loop may spend more area on a
# gain in slack than its default price allows, and routes a round for any gain.
set_opt_config -area_per_period 20
repair_routed_timing -setup_margin 0.15 -hold_margin 0.05 -all_gains \
    -extract_args [list -ext_model_file $::env(SLOW_RCX_RULES) -lef_res]

# Misses that only extraction shows are mended on the routed design. The router's own repair loop
# extracts, repairs, routes again and keeps a round only where it gains. The setup margin stands for
# the 12% of capacitance that sign-off adds at the slow corner, which the nominal rules leave out.
repair_routed_timing -setup_margin 0.15 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

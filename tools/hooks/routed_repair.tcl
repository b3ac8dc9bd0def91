# Misses that only extraction shows are mended on the routed design. The router's own repair loop
# extracts, repairs, routes again and keeps a round only where it gains. Sign-off read setup 0.52 ns
# worse than this loop's own extraction on the layout of run timing-2 (12% more capacitance at the slow
# corner, and its own reading of the macros' input pins), so the loop aims 0.5 ns further.
repair_routed_timing -setup_margin 0.5 -hold_margin 0.05 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)]

include = ["signoff/asyut_l2_quad.limits.toml", "signoff/asyut_l2_common.toml"]
design = "designs/asyut_l2_quad.json"
patience = 4

[vars]
variant = "quad"

[files]
synth = "build/asyut_l2/$variant/synth/asyut_l2.v"
def = "build/asyut_l2/$variant/flow/results/ihp-sg13g2/asyut_l2/base/6_final.def"
gds = "build/asyut_l2/$variant/flow/results/ihp-sg13g2/asyut_l2/base/6_final.gds"

# The kit's extra rules run in six parts, flat on one core each, and the longest take hours at this size;
# a release leaves them out too. make drc-extra runs the drc check once with them on.
[decks]
extra_rules = false

[[allow]]
what = "unread_input"
names = ["m_axi_bid"]
reason = "writes go out one burst at a time with one ID"

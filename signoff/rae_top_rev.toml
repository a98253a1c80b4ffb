include = ["signoff/rae_top_rev.limits.toml", "signoff/rae_top_rev.bumps.toml", "signoff/rae_top_common.toml"]

[vars]
layout = "build/rae_top_rev/layout"

[files]
synth = "build/rae_top/synth/rae_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# The revised outline is the base top placed and routed afresh on a lower
# die: only buffering and sizing may differ from the base top's netlist, and
# every pin keeps its edge and order.
[frozen]
start = "build/rae_top/layout/final.def"
keep = ["logic", "pin_order"]

include = ["signoff/rae_top.limits.toml", "signoff/rae_top.bumps.toml", "signoff/rae_top_common.toml"]

[vars]
layout = "build/rae_top/layout"    # another layout of the top: -D layout=FOLDER

[files]
synth = "build/rae_top/synth/rae_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

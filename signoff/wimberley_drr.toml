# Sign-off of the two-lane grade wimberley_drr, flat, as laid out by the flow
# in build/wimberley_drr/flow

include = ["signoff/wimberley_drr.limits.toml", "signoff/wimberley_drr.sources.toml",
  "signoff/wimberley_drr.common.toml"]
design = "design.json"

# An early look at the crossings can take the placed design:
# -D layout=build/wimberley_drr/flow/placed.def
[vars]
layout = "build/wimberley_drr/flow/results/asap7/wimberley_drr/base/6_final.def"

[files]
synth = "build/wimberley_drr/synth/wimberley_drr.v"
def = "$layout"
gds = "build/wimberley_drr/flow/results/asap7/wimberley_drr/base/6_final.gds"

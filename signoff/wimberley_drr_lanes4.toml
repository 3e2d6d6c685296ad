# Sign-off of the four-lane grade wimberley_drr_lanes4, flat, as laid out by the flow
# in build/wimberley_drr_lanes4/flow

include = ["signoff/wimberley_drr_lanes4.limits.toml", "signoff/wimberley_drr_lanes4.sources.toml",
  "signoff/wimberley_drr.common.toml"]
design = "designs/wimberley_drr_lanes4.json"

# An early look at the crossings can take the placed design:
# -D layout=build/wimberley_drr_lanes4/flow/placed.def
[vars]
layout = "build/wimberley_drr_lanes4/flow/results/asap7/wimberley_drr/base/6_final.def"

[files]
synth = "build/wimberley_drr_lanes4/synth/wimberley_drr.v"
def = "$layout"
gds = "build/wimberley_drr_lanes4/flow/results/asap7/wimberley_drr/base/6_final.gds"

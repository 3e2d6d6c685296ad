# Sign-off of the three-lane grade wimberley_drr_lanes3, flat, as laid out by the flow
# in build/wimberley_drr_lanes3/flow

include = ["signoff/wimberley_drr_lanes3.limits.toml", "signoff/wimberley_drr_lanes3.sources.toml",
  "signoff/wimberley_drr.common.toml"]
design = "designs/wimberley_drr_lanes3.json"

# An early look at the crossings can take the placed design:
# -D layout=build/wimberley_drr_lanes3/flow/placed.def
[vars]
layout = "build/wimberley_drr_lanes3/flow/results/asap7/wimberley_drr/base/6_final.def"

[files]
synth = "build/wimberley_drr_lanes3/synth/wimberley_drr.v"
def = "$layout"
gds = "build/wimberley_drr_lanes3/flow/results/asap7/wimberley_drr/base/6_final.gds"

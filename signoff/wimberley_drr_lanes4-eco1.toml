# Sign-off of the four-lane grade after the cull ECO of release 1.3: the
# patched copy's RTL and netlist, and the base layout with the ECO applied
# (make eco GRADE=wimberley_drr_lanes4)

include = ["signoff/wimberley_drr_lanes4.limits.toml", "signoff/wimberley_drr_lanes4.sources.toml",
  "signoff/wimberley_drr.common.toml"]
name = "wimberley_drr_lanes4-eco1"
design = "build/eco1/designs/wimberley_drr_lanes4.json"

[vars]
layout = "build/wimberley_drr_lanes4/eco1/6_final.def"

[files]
synth = "build/eco1/src/build/wimberley_drr_lanes4/synth/wimberley_drr.v"
def = "$layout"
gds = "build/wimberley_drr_lanes4/eco1/6_final.gds"

# Sign-off of the two-lane grade after the ECO of release 1.4, the cull and the
# credit mend: the patched copy's RTL and netlist, and the base layout with the
# ECO applied
# (make eco GRADE=wimberley_drr)

include = ["signoff/wimberley_drr.limits.toml", "signoff/wimberley_drr.sources.toml",
  "signoff/wimberley_drr-eco1.common.toml"]
name = "wimberley_drr-eco1"
design = "build/eco1/designs/wimberley_drr.json"

[vars]
layout = "build/wimberley_drr/flow/results/asap7/wimberley_drr/eco1/6_final.def"

[files]
synth = "build/eco1/src/build/wimberley_drr/synth/wimberley_drr.v"
def = "$layout"
gds = "build/wimberley_drr/flow/results/asap7/wimberley_drr/eco1/6_final.gds"


# The start is the release 1.2 layout as make rebuilds it, checked against
# the release's DEF hash (eco/base.sha256) before the ECO runs.
[frozen]
start = "build/wimberley_drr/flow/results/asap7/wimberley_drr/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # placement: the gates in front of pj_all and pj_visible that the new logic replaces
  "_078070_", "_066512_",
  # placement: the AND with the reset and the hold and input buffers in front of the
  # eight credit and token port registers, whose D the credit mend replaces
  "_088069_", "_088070_", "_088071_", "_088072_", "_088073_", "_088074_", "_088075_", "_088076_",
  "hold12663", "hold12664", "hold12665", "hold12666", "hold12671", "hold12672", "hold12675",
  "hold12676", "hold12711", "hold12712", "hold16603", "hold16606", "hold16611", "hold16755",
  "hold16779", "hold16780", "hold16781", "input370", "input375",
  # clock_tree: the cull's new flops, each a new sink on its clock's nearest leaf
  "u_project.chunk_cull*", "u_project.cull_so_far*", "u_project.u_edge.*tag*35*",
  "u_project.u_reciprocal.g_stage*tag_held*67*",
  # clock_tree: the spare flops, new sinks on the nearest core_clk leaf
  "spare*_flop",
]
reason = "release 1.4 adds the cull behind the eye, the credit mend and spare cells by an ECO on the release 1.2 layout; the gates that the new logic replaces are removed, and the cull's flops and the spare flops are new sinks of the clock tree"

# the ECO's own targets, from the plan's estimates (Cull behind the eye, and
# Credits at the link's rise, by ECO)
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200

# Every supply shape reaches the grid

# Cells are checked once they are placed.

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_stage_def 2_floorplan.def

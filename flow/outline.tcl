# Fixed outline of the frozen netlist

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

# The die and core were sized once, for the netlist at RTL freeze: its cells
# and macros over the core less the keep-out at 54% (plan, Outline). They are
# fixed here so that the die top can rely on them whatever a rerun of
# synthesis gives.
set ::env(DIE_AREA) [list 0 0 $::die_width $::die_height]
set ::env(CORE_AREA) [list $::core_margin $::core_margin \
  [expr {$::die_width - $::core_margin}] [expr {$::die_height - $::core_margin}]]

# starting utilization of this netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_width [expr {$::die_width - 2 * $::core_margin}]
set core_height [expr {$::die_height - 2 * $::core_margin}]
set free_share [expr {1.0 - $::keepout_width_share * $::keepout_height_share}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height * $free_share)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

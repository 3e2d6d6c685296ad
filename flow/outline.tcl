# Core outline from the synthesized netlist's area

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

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

# The utilization counts the core less the keep-out.
set free_share [expr {1.0 - $::keepout_width_share * $::keepout_height_share}]
set core_area [expr {($cell_area + $macro_area) / $::target_utilization / $free_share}]

set site [placement_site]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
set core_height [expr {round(sqrt($core_area / $::aspect_ratio) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

set die_width [expr {$core_width + 2 * $::core_margin}]
set die_height [expr {$core_height + 2 * $::core_margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $::core_margin $::core_margin \
  [expr {$::core_margin + $core_width}] [expr {$::core_margin + $core_height}]]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height * $free_share)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Final figures on extracted parasitics: timing at both corners, cells, hold buffers

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

# Hold repair names its buffers hold*; the tree's cells, the macro branches
# and the port buffers are counted apart from the logic.
set cell_area 0.0
set cell_count 0
set hold_area 0.0
set hold_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
      || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}

set report [open [file join $::env(REPORTS_DIR) 6_final_summary.txt] w]
puts $report [format "cells %d, cell area %.1f um2" $cell_count $cell_area]
puts $report [format "hold buffers %d, %.1f um2, %.2f%% of cell area" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
foreach corner {slow fast} {
  puts $report [format "%s: setup worst slack %.1f ps, total %.1f ps; hold worst slack %.1f ps, total %.1f ps" \
    $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
close $report

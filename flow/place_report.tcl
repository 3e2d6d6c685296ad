# Placement reports at the slow corner, supply check and DEF

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set report [open [file join $::env(REPORTS_DIR) 3_place_summary.txt] w]
set cell_area 0.0
set cell_count 0
set slvt_count 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    incr cell_count
    if {[string match *_SL [$master getName]]} {
      incr slvt_count
    }
  }
}
puts $report [format "cells %d, cell area %.1f um2, SLVT %d (%.1f%%)" \
  $cell_count $cell_area $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
puts $report [format "setup at slow: worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold at fast: worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report

write_stage_def 3_place.def

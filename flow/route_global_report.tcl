# After global routing: congestion, timing and the stage's DEF

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set report [open [file join $::env(REPORTS_DIR) 5_1_grt_summary.txt] w]
puts $report [format "setup at slow: worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold at fast: worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report

write_stage_def 5_1_grt.def

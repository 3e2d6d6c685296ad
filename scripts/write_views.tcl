# Timing view of the routed block at one corner, and its abstract
# One session for each corner, since a session with several corners loaded
# writes the slow corner's clock-to-output into the fast view.

foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(LAYOUT_SPEF)
set_propagated_clock [all_clocks]

# The timing model takes the source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name wimberley_drr_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

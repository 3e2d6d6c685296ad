# Functional mode of wimberley_drr (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name d2d_clk -period 800 [get_ports d2d_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 25 [get_clocks d2d_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk d2d_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# The clock muxes at both clock roots pass their functional clock, and shift
# is off, so scan_clk drives nothing in this mode.
set_case_analysis 0 [get_ports scan_mode]
# Shift enable is held low in functional operation, so every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their own delays get
# 10% either way at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# command stream, west edge
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 400 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0 [get_ports cmd_ready]

# local output, south edge
set_input_delay {*}$core_outside -max 450 [get_ports {loc_ready loc_token}]
set_input_delay {*}$core_outside -min 0 [get_ports {loc_ready loc_token}]
set_output_delay {*}$core_outside -max 450 [get_ports {loc_valid loc_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {loc_valid loc_data[*]}]

# die-to-die adapter, east edge
set d2d_outside [at_mean_arrival d2d_clk]
set_input_delay {*}$d2d_outside -max 440 [get_ports {d2d_credit[*] d2d_token[*]}]
set_input_delay {*}$d2d_outside -min 0 [get_ports {d2d_credit[*] d2d_token[*]}]
set_output_delay {*}$d2d_outside -max 440 [get_ports {d2d_link_up d2d_valid d2d_dest[*] d2d_data[*]}]
set_output_delay {*}$d2d_outside -min 0 [get_ports {d2d_link_up d2d_valid d2d_dest[*] d2d_data[*]}]

# scan outputs
# A chain ends on a flop of either clock, as the layout stitches it, so each
# output is timed against both clocks. Every line adds its delay, so that
# sourcing the file again after the clock tree keeps both.
set_output_delay {*}$core_outside -max 400 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$d2d_outside -max 400 -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$d2d_outside -min 0 -add_delay [get_ports {scan_out[*]}]

# clock-domain crossings
# Every path between the two clocks goes into a synchronizer or is a FIFO
# word qualified by a synchronized pointer. It gets one d2d_clk period as its
# bound, and no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks d2d_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks d2d_clk]
# Credit and token Gray counters and the link state, read through
# synchronizers in the core domain.
set_max_delay 800 -ignore_clock_latency -from [get_clocks d2d_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks d2d_clk] -to [get_clocks core_clk]

# asynchronous and static inputs
# The reset pins are asynchronous, die_id is a strap that changes only while
# core_rst_n is low, and scan_in carries data only in shift. All of them reach
# flops of both domains, and the reset pins also gate cmd_ready, loc_valid
# and d2d_valid directly. The zero input delays, with no reference pin, only
# give their paths a start, and the bound below times every path from them
# within one d2d_clk period, output delays included.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n die_id[*] scan_in[*]}]
set_input_delay -clock d2d_clk 0 [get_ports d2d_rst_n]
set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n d2d_rst_n die_id[*] scan_in[*]}]
set_false_path -hold -from [get_ports {core_rst_n d2d_rst_n die_id[*] scan_in[*]}]

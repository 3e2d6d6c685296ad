# Scan shift mode of wimberley_drr (ps, fF)

source /opt/signoff/sdc.tcl

# clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# Both clock muxes select scan_clk, so it reaches every flop of both domains.
set_case_analysis 1 [get_ports scan_mode]
# Shift enable is held high, so every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# functional paths
# With SE at 1 the kit's SDFH loads the inverse of SI whatever D holds, so no
# path into a D pin carries data in shift, between the two domains' flops or
# inside one. Case analysis alone leaves these paths timed, because the cell
# has an unconditional D check beside its conditional ones. The scan shift
# simulation (make scan-shift) shifts a flush and a pattern through every
# chain of the routed netlist, which shows that the flops take SI in shift.
set_false_path -to [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]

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

# every port at 40% of the period
set scan_outside [at_mean_arrival scan_clk]
set scan_inputs [get_ports {core_clk core_rst_n die_id[*] cmd_valid cmd_data[*] loc_ready loc_token d2d_clk d2d_rst_n d2d_credit[*] d2d_token[*] scan_in[*]}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 [all_outputs]
set_output_delay {*}$scan_outside -min 0 [all_outputs]

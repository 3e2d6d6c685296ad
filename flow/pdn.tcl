# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# Pitches follow the drop budget of 2% a rail at full load. The keep-out's
# obstructions cut every strap short of it.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.5
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# pdngen's default cuts between M6 and M7 stand too close for the kit's
# V6 spacing rule.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}

# macros
# The M5 straps cross each memory and land on its M4 supply stripes.
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256} -orient {R0 MY} \
  -halo [list $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) \
    $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)]
add_pdn_connect -grid macro_grid -layers {M4 M5}

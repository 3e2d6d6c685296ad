# Parasitics of the routed block at one corner

# The corner's libraries are read first, as in the flow's final report.
# Without them the extraction splits the wires into other pieces and writes
# another resistor network for the same capacitance.
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Extraction takes cut resistances from the technology layers, where the
# kit's LEF has none, so they get the platform's figures (ohm), as in the
# flow.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
}

# The kit's extraction rules hold a single model, so every corner takes
# model 0, as the flow does. The file's name ties it to its Liberty corner.
define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)

# DEF and netlist of a layout database, for the checks that read them

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)

# tap, fill and decap cells carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
        || [string match DECAP* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)

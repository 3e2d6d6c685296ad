# Ahead of the clock tree: clock muxes at their pins, macros off the tree

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

# clock muxes
# Placement leaves each clock mux near the middle of its loads, so the port's
# wire to it ran across half the die and took about 190 ps of core_clk's
# insertion. Each mux is moved next to its clock pin, and the tree then starts
# there.
set core [[block] getCoreArea]
foreach port {core_clk d2d_clk} {
  set term [[block] findBTerm $port]
  set loads [[$term getNet] getITerms]
  set muxes [lsort -unique [lmap pin $loads { [$pin getInst] getName }]]
  if {[llength $muxes] != 1} {
    error "$port drives [llength $muxes] cells, the clock tree expects its mux alone"
  }
  set mux [[lindex $loads 0] getInst]

  set pin_box [$term getBBox]
  set width [[$mux getMaster] getWidth]
  set height [[$mux getMaster] getHeight]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $mux setLocation $x $y
  puts [format "clock mux %s of %s at %.2f %.2f um" [$mux getName] $port [to_microns $x] [to_microns $y]]

  # The select inverter goes beside the mux, where the select's other pin
  # already is. Left where placement put it, its own weak output drove the
  # long wire to the mux and broke the slew limit at the mux.
  set inverter [[block] findInst [regsub {u_mux$} [$mux getName] u_select_inverter]]
  if {$inverter eq "NULL"} {
    error "no select inverter beside [$mux getName]"
  }
  set beside [expr {$x >= [$core xMax] - 2 * $width ? $x - [[$inverter getMaster] getWidth] : $x + $width}]
  $inverter setLocation $beside $y

  # The wrapper names the kit's RVT mux, which took 52 ps of core_clk's 341 ps
  # at SS, the slowest cell on every clock path, macro branches included. It
  # takes the tree buffers' SLVT instead, about 20 ps faster.
  $mux swapMaster [[ord::get_db] findMaster [regsub {_R$} [[$mux getMaster] getName] _SL]]

  # The tree builder may copy a gate of the clock network to split its load.
  # A copied mux gives the tree several roots, which the d2d balance and the
  # macro branches do not expect, so each mux stays one cell.
  set_dont_touch [get_cells [$mux getName]]
}

# The muxes moved after placement's repair, so the scan_mode net into them
# (B1) now runs to the die's edge from whatever buffer that repair left. A
# BUFx2 drove 174 um to the d2d mux and broke the slew limit there, so the
# nets are repaired again here. The clock nets at the muxes are held, since
# a scan_clk rebuffered here moved the d2d tree against the core tree in
# shift mode and broke the d2d outputs' hold.
set held_nets {}
foreach domain {core d2d} {
  foreach pin_name {A2 B2 Y} {
    lappend held_nets [[[clock_mux $domain] findITerm $pin_name] getNet]
  }
}
foreach net [lsort -unique $held_nets] {
  set_dont_touch [get_nets [$net getName]]
}
estimate_parasitics -placement
repair_design
foreach net [lsort -unique $held_nets] {
  unset_dont_touch [get_nets [$net getName]]
}
detailed_placement

# The muxes and their select inverters stay where they now stand. Left
# placed, they moved about 1 um when the macro branches' cells were
# legalized beside them, which changed the insertion by 2 ps.
foreach domain {core d2d} {
  set mux [clock_mux $domain]
  $mux setPlacementStatus FIRM
  [[block] findInst [regsub {u_mux$} [$mux getName] u_select_inverter]] setPlacementStatus FIRM
}

# macros off the tree
# The tree is built for the registers alone. clock_schedule.tcl hangs each
# macro back on it at the arrival that the skew schedule gives.
set ::macro_clock_pins [dict create]
dict for {role inst} [design_macros] {
  set clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
  if {[llength $clock_pins] != 1} {
    error "macro [$inst getName] has [llength $clock_pins] clock pins"
  }
  set pin [$inst findITerm [get_property [lindex $clock_pins 0] lib_pin_name]]
  dict set ::macro_clock_pins $role [list [$inst getName] [[$pin getMTerm] getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "macro clock pins off the tree: [dict size $::macro_clock_pins]"

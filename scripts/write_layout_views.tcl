# Netlists and abstract of the routed block

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# netlists
write_verilog $::env(VIEW_NETLIST)

# Taps, fill and decaps have only supply pins.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical_only [$master getName]
    }
  }
}
puts "left out of the simulation netlist: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $::env(VIEW_SIM_NETLIST)

# abstract
write_abstract_lef $::env(VIEW_LEF).abstract

# keep-out
set die [$block getDieArea]
set keepout ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no hard placement blockage in the north-east corner of the die"
}
set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]

# Signals use M1 to M7, so those layers are closed over the whole block but
# for the keep-out, which the top uses for its PLL, and a window of one pitch
# round each pin. M8 and M9 stay open for the top's grid.
set units [$block getDefUnits]
set supply_boxes {}
set supply_level 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend supply_boxes $box
        set supply_level [expr {max($supply_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}

set obstructions "  OBS\n"
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set pitch [$layer getPitch]
  set closed [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    [odb::newSetFromRect {*}$keepout_box]]

  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer} {
          lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  # The supply pins are the straps on the grid's top layer.
  if {[$layer getRoutingLevel] == $supply_level} {
    foreach box $supply_boxes {
      if {[$box getTechLayer] eq $layer} {
        lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set windows {}
  foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    lappend windows [odb::newSetFromRect [expr {$x0 - $pitch}] [expr {$y0 - $pitch}] \
      [expr {$x1 + $pitch}] [expr {$y1 + $pitch}]]
  }
  if {[llength $windows]} {
    set closed [odb::subtractSet $closed [odb::orSets $windows]]
  }

  append obstructions "    LAYER $name ;\n"
  foreach rect [odb::getRectangles $closed] {
    append obstructions [format "      RECT %.3f %.3f %.3f %.3f ;\n" [expr {double([$rect xMin]) / $units}] \
      [expr {double([$rect yMin]) / $units}] [expr {double([$rect xMax]) / $units}] [expr {double([$rect yMax]) / $units}]]
  }
  puts "$name: [llength $pin_boxes] pin shapes kept clear"
}

set file [open $::env(VIEW_LEF).abstract]
set abstract [read $file]
close $file
if {[regsub {\n  OBS\n.*?\n  END\n} $abstract "\n$obstructions  END\n" lef] != 1} {
  error "no single OBS section in the abstract"
}
set file [open $::env(VIEW_LEF) w]
puts -nonewline $file $lef
close $file
file delete $::env(VIEW_LEF).abstract

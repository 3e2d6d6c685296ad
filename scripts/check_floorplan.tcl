# Holds the placed design and the flow's settings to the floorplan and scan
# targets. Run by openroad with CHECK_OUTLINE (the grade's outline),
# CHECK_DEF (placed DEF), CHECK_NETLIST
# (synthesized netlist), CHECK_CONFIG (flow/config.mk) and, optionally,
# CHECK_CHAINS (the flow's chain file). Exits 1 on any fault.

set faults {}
proc fault {message} {
  global faults
  lappend faults $message
  puts "FAIL: $message"
}

foreach name {CHECK_OUTLINE CHECK_DEF CHECK_NETLIST CHECK_CONFIG} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "FAIL: $name is not set or not readable"
    exit 1
  }
}

# targets, with the die of the grade's outline
source $::env(CHECK_OUTLINE)
set die_width $::die_width
set die_height $::die_height
set target_utilization 54.0
set utilization_tolerance 0.5
set chain_limit 600
set top_layer_number 7
set keepout_width_share 0.25
set keepout_height_share [expr {1.0 / 3.0}]
set pin_sides {
  west  {cmd_* die_id* core_rst_n}
  south {loc_* scan_*}
  east  {d2d_*}
  north {core_clk}
}
set pin_layers {west M4 east M4 south M5 north M5}

# design
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 && $oy0 <= $iy0 && $ox1 >= $ix1 && $oy1 >= $iy1}]
}

lassign [box_microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "core %.3f x %.3f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]

# fixed outline
set die_size [format "%.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts "die $die_size um"
if {$die_size ne [format "%.3f x %.3f" $die_width $die_height] || $die_x0 != 0 || $die_y0 != 0} {
  fault [format "die is %s um at (%.3f, %.3f), fixed at %.3f x %.3f um" $die_size $die_x0 $die_y0 $die_width $die_height]
}

# keep-out
# The planned corner is a quarter of the core width by a third of its height.
# The design's own keep-out is the hard placement blockage at the north-east
# corner, which must cover the planned one and be matched on every routing
# layer by an obstruction.
set planned_keepout [list [expr {$core_x1 - $core_width * $keepout_width_share}] \
  [expr {$core_y1 - $core_height * $keepout_height_share}] $core_x1 $core_y1]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [box_microns [$blockage getBBox]]
  if {![$blockage isSoft] && [covers $box $planned_keepout]} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  fault "no hard placement blockage covers the planned keep-out $planned_keepout"
  set keepout $planned_keepout
}
lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
puts [format "keep-out (%.3f %.3f) to (%.3f %.3f)" {*}$keepout]

# The final database keeps the placement blockage but not the routing
# obstructions, so a routed layout is held by its wires further down.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || $routed} {
    continue
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $layer \
        && [covers [box_microns [$obstruction getBBox]] $keepout]} {
      set blocked 1
    }
  }
  if {!$blocked} {
    fault "no routing obstruction on [$layer getName] covers the keep-out"
  }
}
if {$routed} {
  puts "routed layout: its wires, not routing obstructions, are checked against the keep-out"
}

# Global placement spreads the cells by density and lets a few reach over a
# blockage's edge, which legalization then removes. So with PLACE_STAGE=global
# a standard cell counts only where it reaches more than 2 um into the
# keep-out. Macros, taps and the detailed placement are held to the edge.
set global [expr {[info exists ::env(PLACE_STAGE)] && $::env(PLACE_STAGE) eq "global"}]
set edge_allowance 2.0
set inner_keepout [list [expr {$keepout_x0 + $edge_allowance}] [expr {$keepout_y0 + $edge_allowance}] \
  [expr {$keepout_x1 - $edge_allowance}] [expr {$keepout_y1 - $edge_allowance}]]
foreach inst [$block getInsts] {
  set zone $keepout
  if {$global && ![$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set zone $inner_keepout
  }
  if {[overlap [box_microns [$inst getBBox]] $zone]} {
    fault "instance [$inst getName] lies in the keep-out"
  }
}
# spare cells
# Only a figure for the report: the keep-out check above judges them.
set spare_nearest {}
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]]} continue
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set dx [expr {max(0.0, $keepout_x0 - $x1, $x0 - $keepout_x1)}]
  set dy [expr {max(0.0, $keepout_y0 - $y1, $y0 - $keepout_y1)}]
  set gap [expr {hypot($dx, $dy)}]
  if {$spare_nearest eq "" || $gap < [lindex $spare_nearest 0]} {
    set spare_nearest [list $gap [$inst getName]]
  }
}
if {$spare_nearest eq ""} {
  puts "spare cells: none"
} else {
  puts [format "nearest spare cell to the keep-out: %.3f um (%s)" {*}$spare_nearest]
}

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [box_microns $box] $keepout]} {
        fault "pin [$bterm getName] lies in the keep-out"
      }
    }
  }
}
# Signal wires are read shape by shape, since the router's bounding box of
# a wire is not readable from Tcl in this release.
set wire_paths [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set wire_piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlap [box_microns $box] $keepout]} {
        fault "supply wire of [$net getName] on [[$box getTechLayer] getName] lies in the keep-out"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire_paths begin $wire
  set inside 0
  while {!$inside && [$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $wire_piece]} {
      set shape [$wire_piece cget -shape]
      if {[overlap [list [microns [$shape xMin]] [microns [$shape yMin]] [microns [$shape xMax]] \
          [microns [$shape yMax]]] $keepout]} {
        set inside 1
        break
      }
    }
  }
  if {$inside} {
    fault "wiring of [$net getName] reaches into the keep-out"
  }
}

# starting utilization
# Cells are counted in the synthesized netlist, before scan, taps and
# repair, and macros in the placed design.
set netlist [open $::env(CHECK_NETLIST)]
set text [read $netlist]
close $netlist
set cell_area 0.0
set cell_count 0
foreach {match master_name} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(} $text] {
  set master [$db findMaster $master_name]
  if {$master ne "NULL" && ![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
  }
}
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
lassign $keepout kx0 ky0 kx1 ky1
set keepout_in_core [expr {max(0.0, min($kx1, $core_x1) - max($kx0, $core_x0)) \
  * max(0.0, min($ky1, $core_y1) - max($ky0, $core_y0))}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "starting utilization %.2f%%: %d cells of %.1f um2 and %d macros of %.1f um2" \
  $utilization $cell_count $cell_area [llength $macros] $macro_area]
# The outline is fixed, so a larger netlist only shows here.
if {$utilization > $target_utilization + $utilization_tolerance} {
  fault [format "starting utilization is %.2f%%, planned %.1f%%" $utilization $target_utilization]
}

# macros
foreach inst $macros {
  set box [box_microns [$inst getBBox]]
  if {[$inst getOrient] ni {R0 MY}} {
    fault "macro [$inst getName] is in [$inst getOrient]"
  }
  if {![covers [list $core_x0 $core_y0 $core_x1 $core_y1] $box]} {
    fault "macro [$inst getName] lies outside the core"
  }
  if {![$inst isFixed]} {
    fault "macro [$inst getName] is not fixed"
  }
  foreach other $macros {
    if {$other ne $inst && [overlap $box [box_microns [$other getBBox]]]} {
      fault "macro [$inst getName] overlaps [$other getName]"
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fault "port $name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M$top_layer_number"} {
          fault "supply pin $name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set expected ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    fault "port $name has no planned side"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_microns $box] x0 y0 x1 y1
      set side ""
      if {$x0 <= $die_x0} {set side west}
      if {$x1 >= $die_x1} {set side east}
      if {$y0 <= $die_y0} {set side south}
      if {$y1 >= $die_y1} {set side north}
      if {$side ne $expected} {
        fault "port $name is on the [expr {$side eq {} ? {inside} : $side}] side, planned $expected"
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ne [dict get $pin_layers $expected]} {
        fault "port $name is on $layer, planned [dict get $pin_layers $expected]"
      }
    }
  }
}

# routing layers
set config [open $::env(CHECK_CONFIG)]
set config_text [read $config]
close $config
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {![regexp -line "^\\s*export\\s+$variable\\s*\\??=\\s*M(\\d+)\\s*$" $config_text -> number]} {
    fault "flow/config.mk does not set $variable to a metal layer"
  } elseif {$number < 1 || $number > $top_layer_number} {
    fault "$variable is M$number, outside M1 to M$top_layer_number"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer_number} {
        fault "supply wire of [$net getName] on [$layer getName]"
        break
      }
    }
  }
}

# scan chains
# A flop's clock domain is the functional clock port behind its clock pin,
# through buffers, inverters, muxes and the clock input of clock gates.
proc clock_ports {net} {
  global clock_ports_of
  set key [$net getId]
  if {[info exists clock_ports_of($key)]} {
    return $clock_ports_of($key)
  }
  set clock_ports_of($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs [lmap input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {set input} else continue
      }]
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_ports_of($key) [lsort -unique $ports]
  return $clock_ports_of($key)
}

proc domain {flop} {
  set ports [clock_ports [[$flop findITerm CLK] getNet]]
  set domains {}
  foreach {domain clock} {core core_clk d2d d2d_clk} {
    if {$clock in $ports} {
      lappend domains $domain
    }
  }
  return $domains
}

proc first_sync_stage {flop} {
  set pattern {sync[^/.]*[/.](.*[/.])?stage1}
  set output [[$flop findITerm QN] getNet]
  return [expr {[regexp $pattern [$flop getName]] \
    || ($output ne "NULL" && [regexp $pattern [$output getName]])}]
}

# The next stage behind a net: a scan input or a scan output port, through
# the buffers, inverters and delay cells that repair may have added (any cell
# with one signal input and one output).
proc next_stage {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
      continue
    }
    set inputs 0
    set outputs {}
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$pin getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$pin getIoType] eq "OUTPUT"} {
        lappend outputs $pin
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential] \
        && [[lindex $outputs 0] getNet] ne "NULL"} {
      lappend found {*}[next_stage [[lindex $outputs 0] getNet]]
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] \
      && ![string match ICG* [[$inst getMaster] getName]]} {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      fault "flop [$inst getName] is a [[$inst getMaster] getName], not a scan flop"
    } else {
      dict set scan_flops [$inst getName] 0
    }
  }
}

proc scan_ports {stem} {
  global block
  set ports [dict create]
  set pattern [format {^%s\\?\[(\d+)\\?\]$} $stem]
  foreach bterm [$block getBTerms] {
    if {[regexp $pattern [$bterm getName] -> index]} {
      dict set ports $index [$bterm getName]
    }
  }
  return $ports
}

set scan_inputs [scan_ports scan_in]
set scan_outputs [scan_ports scan_out]
if {[dict size $scan_inputs] == 0 || [dict size $scan_inputs] != [dict size $scan_outputs]} {
  fault "the design has [dict size $scan_inputs] scan inputs and [dict size $scan_outputs] scan outputs"
}

set chains {}
foreach index [lsort -integer [dict keys $scan_inputs]] {
  set scan_in [$block findBTerm [dict get $scan_inputs $index]]
  set chain {}
  set net [$scan_in getNet]
  set end ""
  while {$end eq ""} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      fault "chain $index branches or stops after [llength $chain] flops"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end $object
    } else {
      if {[dict exists $scan_flops [$object getName]] && [dict get $scan_flops [$object getName]]} {
        fault "flop [$object getName] lies on two chains"
        break
      }
      dict set scan_flops [$object getName] 1
      lappend chain $object
      set net [[$object findITerm QN] getNet]
    }
  }
  set domains [lsort -unique [concat {*}[lmap flop $chain {domain $flop}]]]
  if {[llength $domains] != 1} {
    fault "chain $index spans clock domains {$domains}"
  }
  if {[llength $chain] > $chain_limit} {
    fault "chain $index holds [llength $chain] flops, over $chain_limit"
  }
  if {$end ne "" && (![dict exists $scan_outputs $index] || $end ne [dict get $scan_outputs $index])} {
    fault "chain $index ends on $end"
  }
  if {[llength $chain] > 0 && [first_sync_stage [lindex $chain end]]} {
    fault "chain $index ends on the synchronizer stage [[lindex $chain end] getName]"
  }
  puts [format "chain %2d: %-4s %4d flops" $index [lindex $domains 0] [llength $chain]]
  lappend chains [lmap flop $chain {$flop getName}]
}
set unchained [llength [lmap {name seen} $scan_flops {if {!$seen} {set name} else continue}]]
if {$unchained > 0} {
  fault "$unchained scan flops are on no chain"
}

# The chain file that the scan shift simulation reads must match the layout.
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
  set listed {}
  set chain_file [open $::env(CHECK_CHAINS)]
  foreach line [split [read $chain_file] "\n"] {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "chain"} {
      lappend listed {}
    } else {
      lset listed end [concat [lindex $listed end] [list $line]]
    }
  }
  close $chain_file
  if {$listed ne $chains} {
    fault "the chain file does not match the chains of the layout"
  }
}

if {[llength $faults] > 0} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: pass"
exit 0

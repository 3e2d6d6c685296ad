# Worst setup path from each input port at SS, with its depth in cells

foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)

# parasitics
# A routed database is timed on extracted parasitics with propagated clocks,
# as the final report does. A placed one gets placement estimates and ideal
# clocks.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 SS
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef [file join [file dirname [file normalize $::env(PORT_PATHS)]] port_paths.spef]
  write_spef $spef
  read_spef $spef
  puts "parasitics: extracted from the routed wires"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimates"
}

# Depth counts the cells between the port and the endpoint. Buffers and
# inverters are counted apart, since they carry fanout and distance rather
# than logic.
proc is_repeater {cell_name} {
  return [regexp {^(BUF|INV|HB)} $cell_name]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Bus bits are grouped under the bus name, with the worst bit's path.
set worst {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set group [regsub {\[[0-9]+\]$} $name {}]
  set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    if {![dict exists $worst $group]} {
      dict set worst $group [list untimed]
    }
    continue
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {[dict exists $worst $group] && [lindex [dict get $worst $group] 0] ne "untimed"
      && [lindex [dict get $worst $group] 1] <= $slack} {
    continue
  }
  set cells {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set pin_name [get_full_name $pin]
    set slash [string last / $pin_name]
    if {$slash < 0} {
      continue
    }
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    if {[lindex $cells end 0] ne $inst_name} {
      lappend cells [list $inst_name [get_property [get_cells $inst_name] ref_name]]
    }
  }
  # the endpoint register is not a level
  set cells [lrange $cells 0 end-1]
  set logic 0
  set repeaters 0
  foreach cell $cells {
    if {[is_repeater [lindex $cell 1]]} {
      incr repeaters
    } else {
      incr logic
    }
  }
  set kind [expr {[$end is_path_delay] ? "max_delay" : "setup"}]
  dict set worst $group [list $name $slack $logic $repeaters $kind [get_full_name [get_property $end endpoint]] \
    [lmap cell $cells { lindex $cell 1 }]]
}

set out [open $::env(PORT_PATHS) w]
puts $out [format "%-12s %-14s %9s %6s %10s %-10s %s" port worst_bit slack_ps logic repeaters check endpoint]
dict for {group entry} $worst {
  if {[lindex $entry 0] eq "untimed"} {
    puts $out [format "%-12s no timed path (constant or unconstrained)" $group]
    continue
  }
  lassign $entry name slack logic repeaters kind endpoint cells
  puts $out [format "%-12s %-14s %9.1f %6d %10d %-10s %s" $group $name $slack $logic $repeaters $kind $endpoint]
  puts $out "             cells: [join $cells { }]"
}

# the design's worst setup path, for comparison
set end {}
foreach candidate [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1] {
  if {$end eq {} || [get_property $candidate slack] < [get_property $end slack]} {
    set end $candidate
  }
}
puts $out [format "worst path: %.1f ps from %s to %s" [get_property $end slack] \
  [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
close $out

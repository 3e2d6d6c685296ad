# Setup and clock-to-output at the ports of the routed block, or of its
# timing model in a wrapper, by the router's timer

if {[info exists ::env(CHECK_MODEL)]} {
  foreach lef $::env(CHECK_LEF) {
    read_lef $lef
  }
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_TOP)
  read_sdc $::env(CHECK_SDC)
} else {
  foreach library $::env(CHECK_LIBERTY) {
    read_liberty $library
  }
  read_db $::env(LAYOUT_ODB)
  read_sdc $::env(CHECK_SDC)

  # parasitics extracted afresh, as the flow's final report does
  source $::env(PLATFORM_DIR)/setRC.tcl
  define_process_corner -ext_model_index 0 $::env(CHECK_CORNER)
  # Extraction takes cut resistances from the technology layers, where the
  # kit's LEF has none, so they get the platform's figures (ohm), as in the
  # flow.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(CHECK_TIMING).spef
  read_spef $::env(CHECK_TIMING).spef
  file delete $::env(CHECK_TIMING).spef
}

# A timing model carries no clock uncertainty: the top's clocks bring it.
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}

# inputs
# Setup and hold as a timing model states them: the data path's delay less
# the capture clock's arrival at the register, plus its setup time, or that
# arrival less the path's delay, plus its hold time. Each is the worst over
# every register that the port reaches. Paths under a set_max_delay are
# bounded apart and left out.
set worst {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  foreach {check side} {setup max hold min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          dict set worst "bounded $name" ""
          continue
        }
        if {![$end is_check]} {
          continue
        }
        set clock [dict get $clock_ports [get_name [get_property $end endpoint_clock]]]
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set required [expr {[get_property [lindex $points end] required] - [sta::time_sta_ui [$end target_clk_time]]}]
        set margin [expr {$check eq "setup" ? $delay - $required : $required - $delay}]
        set key "$check $name $clock $edge"
        if {![dict exists $worst $key] || $margin > [dict get $worst $key]} {
          dict set worst $key $margin
        }
      }
    }
  }
}

# outputs
# Clock-to-output from the clock port's edge, at the load that the
# constraints give, for paths that start at a register of the same clock.
foreach port [all_outputs] {
  set name [get_full_name $port]
  set load [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_to $port -path_delay max -group_path_count 100 -endpoint_path_count 100] {
      set start [get_full_name [get_property $end startpoint]]
      set clock [get_property $end endpoint_clock]
      if {[$end is_path_delay] || [string first / $start] < 0 || [get_property $end startpoint_clock] ne $clock} {
        continue
      }
      set launch [expr {[sta::time_sta_ui [$end target_clk_time]] - [get_property $clock period]}]
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      set key "c2q $name [dict get $clock_ports [get_name $clock]] $edge"
      if {![dict exists $worst $key] || $arrival - $launch > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list [expr {$arrival - $launch}] $load]
      }
    }
  }
}

set out [open $::env(CHECK_TIMING) w]
dict for {key values} $worst {
  puts $out [join [list $key {*}[lmap value $values { format %.3f $value }]]]
}
close $out

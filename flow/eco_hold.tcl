# Hold of the paths that the ECO made or changed, back to the base's margin,
# and the slew of the base's nets that gained the ECO's loads

# The block's timing ECO pads func ends to 5 ps only, which left the new
# path from cull_so_far into the edge unit's tag at 5.2 ps in sign-off at
# FF on the three-lane grade. The base had repaired every end to the flow's
# hold margin (10 ps), which sign-off read as 10.5 to 10.9 ps. We hold every
# path through a cell that the ECO added or a net that it rerouted to that
# margin plus 4 ps in both modes, and the registers on every clock leaf
# that gained a sink with them. The router read a spare flop's SI end on a
# new leaf at 12 ps where sign-off read 9.3, so 2 ps over the margin was
# too little. The final step's settings lack the flow's margin, so it is
# written here. The timing ECO cannot take this margin
# itself, because the base's own final step runs it too.
set eco_path_hold_margin 14.0
set eco_hold_rounds 3
set ::eco_hold_buffers_at_end 8
set ::eco_report [open [file join $::env(REPORTS_DIR) 6_eco_summary.txt] a]

proc eco_pins {} {
  set pins {}
  foreach inst [concat $::added $::changed] {
    lappend pins {*}[get_pins -quiet -of_objects [get_cells -quiet [$inst getName]]]
  }
  foreach net $::touched_nets {
    set net_pins [get_pins -quiet -of_objects [get_nets -quiet [$net getName]]]
    lappend pins {*}$net_pins
    # capture side: a clock leaf that gained sinks delays every register on it
    foreach pin $net_pins {
      if {[get_property $pin lib_pin_name] ne "CLK"} continue
      foreach data [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $data lib_pin_name] in {D SI}} {
          lappend pins $data
        }
      }
    }
  }
  return [lsort -unique $pins]
}

# Output ports are left alone: sign-off reads them against the mean clock
# arrival, 26 ps and more in shift, where this timer reads 3 to 6 ps.
proc short_eco_ends {pins margin} {
  set ends {}
  foreach {mode scene} {func fast shift shift_fast} {
    set_mode $mode
    foreach path [find_timing_paths -through $pins -path_delay min -scene $scene \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
      set endpoint [get_property $path endpoint]
      if {[get_property $endpoint is_port]} continue
      lappend ends [list $mode [get_full_name $endpoint] [get_property $path slack]]
    }
  }
  set_mode func
  return $ends
}

# The ECO's cells add load to nets of the base. Where such a net breaks a
# slew limit at the slow corner, in either mode, the ECO's loads on it go
# behind one buffer beside the net's driver, so that the base's loads keep
# their own slew and the buffer drives the new wire. At four lanes the
# chains are all but full, and a new flop stitched 77 um from the HB1xp67
# that drives its SI, and an INVx11 beside it, broke the limit at SS on
# both pins (384 ps against 320). Clock nets are left to the tree, and a
# violator on a net without the ECO's loads is only reported; sign-off's
# electrical and clock checks judge both.
set ::eco_slew_buffer BUFx4_ASAP7_75t_R
set ::slew_left {}

proc slew_violators {mode scene} {
  set_mode $mode
  with_output_to_variable report { report_check_types -max_slew -violators -scenes $scene }
  set_mode func
  set pins {}
  foreach line [split $report "\n"] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "slew report line not understood: $line"
    }
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# the ECO's loads on a net, as pins of the timer
proc eco_loads {net} {
  set loads {}
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $load]]]
    if {$inst ne "NULL" && ($inst in $::added || $inst in $::changed)} {
      lappend loads $load
    }
  }
  return $loads
}

# nets over a slew limit that carry loads of the ECO
proc slew_nets {} {
  set nets {}
  foreach {mode scene} {func slow shift shift_slow} {
    foreach name [slew_violators $mode $scene] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "slew violator $name is neither a pin nor a port"
      }
      set net [get_nets -quiet -of_objects $pin]
      set db_net [[block] findNet [get_full_name $net]]
      if {$db_net eq "NULL" || $db_net in $nets} continue
      set clocked 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $load lib_pin_name] eq "CLK"} {
          set clocked 1
        }
      }
      if {$clocked || ![llength [eco_loads $net]]} {
        if {$name ni $::slew_left} {
          lappend ::slew_left $name
          eco_note "slew $mode: $name on net [$db_net getName], [expr {$clocked ? {a clock net} : {no load of the ECO on it}}], left"
        }
        continue
      }
      lappend nets $db_net
      eco_note "slew $mode: $name on net [$db_net getName] over its limit at $scene"
    }
  }
  return $nets
}

proc split_slew {nets} {
  set added 0
  foreach db_net $nets {
    set net [get_nets [$db_net getName]]
    set loads [eco_loads $net]
    set load_pin [lindex $loads 0]
    set load_inst [[block] findInst [get_full_name [get_cells -of_objects $load_pin]]]
    set load_iterm [$load_inst findITerm [get_property $load_pin lib_pin_name]]
    lassign [[[net_driver $db_net] getInst] getLocation] x y
    insert_buffer -buffer_cell $::eco_slew_buffer -load_pins $loads \
      -location [list [to_microns $x] [to_microns $y]] -buffer_name slew -net_name slew_net
    set buffer [[net_driver [$load_iterm getNet]] getInst]
    lappend ::changed $buffer
    incr added
    eco_note [format "slew: %d load(s) of the ECO on net %s behind buffer %s" [llength $loads] \
      [$db_net getName] [$buffer getName]]
  }
  return $added
}

set hold_buffers 0
set hold_nets 0
set slew_buffers 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set pins [eco_pins]
  set short [short_eco_ends $pins $eco_path_hold_margin]
  set over [slew_nets]
  eco_note [format "ECO paths, round %d: %d pins, %d ends under %.1f ps, %d nets over a slew limit" $round \
    [llength $pins] [llength $short] $eco_path_hold_margin [llength $over]]
  if {![llength $short] && ![llength $over]} break

  remove_fillers
  global_route -start_incremental
  set first [llength $::changed]
  incr slew_buffers [split_slew $over]
  set added [pad_hold func fast $eco_path_hold_margin [list -through $pins]]
  incr added [pad_hold shift shift_fast $eco_path_hold_margin [list -through $pins]]
  set buffers [lrange $::changed $first end]
  incr hold_buffers $added

  # placement and wires of the new buffers only
  set locked {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set nets {}
  foreach inst $buffers {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $nets} continue
      lappend nets $net
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  incr hold_nets [llength $nets]
  lappend ::touched_nets {*}$nets

  global_route -end_incremental
  set drc_report [file join $::env(REPORTS_DIR) 6_eco_hold_drc.rpt]
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  filler_placement $fillers
  check_placement
  global_connect

  set markers 0
  if {[file exists $drc_report]} {
    set markers [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
  }
  eco_note "round $round: hold buffers $added on [llength $nets] nets, router markers $markers"
  read_extracted eco_hold$round
  mode_figures "round $round"
}

set short [short_eco_ends [eco_pins] $eco_path_hold_margin]
foreach end $short {
  eco_note [format "still short: %s %s %.1f ps" {*}$end]
}
set over [slew_nets]
foreach net $over {
  eco_note "still over a slew limit: [$net getName]"
}
eco_note [format "ECO paths: hold buffers added %d, slew buffers added %d, nets rerouted %d, %d ends under %.1f ps, %d nets over a slew limit" \
  $hold_buffers $slew_buffers $hold_nets [llength $short] $eco_path_hold_margin [llength $over]]
close $::eco_report

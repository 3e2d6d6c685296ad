# Hold of the paths that the ECO made or changed, back to the base's margin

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

set hold_buffers 0
set hold_nets 0
for {set round 1} {$round <= $eco_hold_rounds} {incr round} {
  set pins [eco_pins]
  set short [short_eco_ends $pins $eco_path_hold_margin]
  eco_note [format "ECO paths, round %d: %d pins, %d ends under %.1f ps" $round [llength $pins] \
    [llength $short] $eco_path_hold_margin]
  if {![llength $short]} break

  remove_fillers
  global_route -start_incremental
  set first [llength $::changed]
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
eco_note [format "ECO paths: hold buffers added %d, nets rerouted %d, %d ends under %.1f ps" \
  $hold_buffers $hold_nets [llength $short] $eco_path_hold_margin]
close $::eco_report

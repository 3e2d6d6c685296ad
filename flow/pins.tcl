# Pins by edge, in bus order, on the kit's pin layers

lassign [keepout_box] keepout_x0 keepout_y0
set macros [design_macros]

# the platform's pin layers
set horizontal_layer M4
set vertical_layer M5

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap bterm [[block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {$bterm getName} else continue
    }]]
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# Pins are spread evenly over the span around its centre, each on a track
# of the M4 and M5 grid. They are placed fixed, so that the flow's own pin
# placement leaves them where they are.
proc place_edge_pins {names edge layer center span} {
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set track_pitch 0.048
  set track_offset 0.012
  set pitch [snap_down [expr {$span / [llength $names]}] $track_pitch]
  if {$pitch < $track_pitch} {
    error "[llength $names] pins do not fit in $span um of the $edge edge"
  }
  set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set start [expr {$track_offset + [snap_down [expr {$start - $track_offset}] $track_pitch]}]
  set position $start
  foreach name $names {
    switch $edge {
      west  {set location [list $die_x0 $position]; set size {0.192 0.024}}
      east  {set location [list $die_x1 $position]; set size {0.192 0.024}}
      south {set location [list $position $die_y0]; set size {0.024 0.192}}
      north {set location [list $position $die_y1]; set size {0.024 0.192}}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# west: command stream and straps, facing the ingress memory and the parser
set south_top [lindex [inst_box [dict get $macros ingress]] 3]
set north_bottom [lindex [inst_box [dict get $macros master]] 1]
set west_low [lindex [inst_box [dict get $macros ingress]] 1]
place_edge_pins [ports_matching {die_id* core_rst_n cmd_valid cmd_ready cmd_data*}] west \
  $horizontal_layer [expr {($west_low + $north_bottom) / 2}] [expr {$north_bottom - $west_low}]

# south: local port under the channel of queues 0 and 1, scan under queues 2 and 3
set queue0_east [lindex [inst_box [dict get $macros queue0]] 2]
set queue1_west [lindex [inst_box [dict get $macros queue1]] 0]
set loc_center [expr {($queue0_east + $queue1_west) / 2}]
set queue0_west [lindex [inst_box [dict get $macros queue0]] 0]
set queue1_east [lindex [inst_box [dict get $macros queue1]] 2]
place_edge_pins [ports_matching {loc_valid loc_ready loc_token loc_data*}] south \
  $vertical_layer $loc_center [expr {$queue1_east - $queue0_west}]

set queue2_x0 [lindex [inst_box [dict get $macros queue2]] 0]
set queue3_x1 [lindex [inst_box [dict get $macros queue3]] 2]
place_edge_pins [ports_matching {scan_clk scan_mode scan_en scan_in* scan_out*}] south \
  $vertical_layer [expr {($queue2_x0 + $queue3_x1) / 2}] [expr {$queue3_x1 - $queue2_x0}]

# east: adapter port below the keep-out, beside the link logic
set east_low $south_top
set east_high [expr {$keepout_y0 - 2.0}]
place_edge_pins [ports_matching {d2d_clk d2d_rst_n d2d_link_up d2d_valid d2d_dest* d2d_credit* d2d_token* d2d_data*}] \
  east $horizontal_layer [expr {($east_low + $east_high) / 2}] [expr {$east_high - $east_low}]

# north: core_clk over channel B, where the tree's root runs down the channel
set channel_b_center [expr {([lindex [inst_box [dict get $macros master]] 2] \
  + [lindex [inst_box [dict get $macros shadow2]] 0]) / 2}]
place_edge_pins core_clk north $vertical_layer $channel_b_center 1.0

set unplaced [lmap bterm [[block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ni {POWER GROUND}} {
    $bterm getName
  } else continue
}]
if {[llength $unplaced] > 0} {
  error "ports without a planned edge: $unplaced"
}

# Keep-out, macro bands and pins

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

# keep-out
lassign [keepout_box] keepout_x0 keepout_y0 keepout_x1 keepout_y1
odb::dbBlockage_create [block] [to_dbu $keepout_x0] [to_dbu $keepout_y0] \
  [to_dbu $keepout_x1] [to_dbu $keepout_y1]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create [block] $layer [to_dbu $keepout_x0] [to_dbu $keepout_y0] \
      [to_dbu $keepout_x1] [to_dbu $keepout_y1]
  }
}

# Rows are cut back at the keep-out, so that no tap, filler or rail lands in it.
foreach row [[block] getRows] {
  set box [$row getBBox]
  if {[to_microns [$box yMax]] <= $keepout_y0 || [to_microns [$box xMax]] <= $keepout_x0} {
    continue
  }
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {([to_dbu $keepout_x0] - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create [block] $name $site {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# north band
# The five state macros stand in one row along the north edge. Each pair of
# facing pin edges shares a channel for the walk logic, and the master's pins
# face channel B together with shadow 2.
set macros [design_macros]
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set state_height [to_microns [[[dict get $macros master] getMaster] getHeight]]
set state_width [to_microns [[[dict get $macros master] getMaster] getWidth]]
set north_y [snap_down [expr {$core_y1 - $state_height}] $::macro_grid_y]

set x $core_x0
foreach {role orient space_after} [list \
    shadow0 MY $::channel_width \
    shadow1 R0 $::back_to_back_gap \
    master  MY $::channel_width \
    shadow2 R0 $::back_to_back_gap \
    shadow3 MY $::channel_width] {
  set x [snap_up $x $::macro_grid_x]
  place_macro -macro_name [[dict get $macros $role] getName] -location [list $x $north_y] \
    -orientation $orient
  set x [expr {$x + $state_width + $space_after}]
}

# south band
# The ingress memory faces the cmd pins across a channel on the west. The
# queues stand in two facing pairs, queue 0 next to the ingress memory and
# nearest the loc pins, queues 2 and 3 towards the east edge.
set flit_width [to_microns [[[dict get $macros ingress] getMaster] getWidth]]
set south_y [snap_up [expr {$core_y0 + $::port_strip_height}] $::macro_grid_y]

set x [expr {$core_x0 + $::channel_width}]
foreach {role orient space_after} [list \
    ingress R0 $::back_to_back_gap \
    queue0  MY $::channel_width \
    queue1  R0 $::back_to_back_gap \
    queue2  MY $::channel_width \
    queue3  R0 0] {
  set x [snap_up $x $::macro_grid_x]
  place_macro -macro_name [[dict get $macros $role] getName] -location [list $x $south_y] \
    -orientation $orient
  set x [expr {$x + $flit_width + $space_after}]
}

foreach inst [dict values $macros] {
  $inst setPlacementStatus FIRM
}

# fit check
# Every macro lies in the core, clear of the keep-out and of every other
# macro, in R0 or MY, and each channel holds its planned width.
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set faults {}
set keepout [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
dict for {role inst} $macros {
  lassign [inst_box $inst] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend faults "$role lies outside the core"
  }
  if {[boxes_overlap [inst_box $inst] $keepout]} {
    lappend faults "$role overlaps the keep-out"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$role is in [$inst getOrient]"
  }
  dict for {other other_inst} $macros {
    if {$other ne $role && [boxes_overlap [inst_box $inst] [inst_box $other_inst]]} {
      lappend faults "$role overlaps $other"
    }
  }
}

foreach {west east channel} {
    shadow0 shadow1 A
    master  shadow2 B
    ingress queue0  west
    queue0  queue1  S1
    queue2  queue3  S2} {
  if {$channel eq "west"} {
    set gap [expr {[lindex [inst_box [dict get $macros ingress]] 0] - $core_x0}]
  } else {
    set gap [expr {[lindex [inst_box [dict get $macros $east]] 0] \
      - [lindex [inst_box [dict get $macros $west]] 2]}]
  }
  if {abs($gap - $::channel_width) > $::channel_tolerance} {
    lappend faults [format "channel %s is %.2f um wide" $channel $gap]
  }
}
set channel_c [expr {$keepout_x0 - [lindex [inst_box [dict get $macros shadow3]] 2]}]
if {$channel_c < $::channel_width - $::channel_tolerance} {
  lappend faults [format "channel C is %.2f um wide" $channel_c]
}
set middle_band [expr {[lindex [inst_box [dict get $macros master]] 1] \
  - [lindex [inst_box [dict get $macros queue0]] 3]}]
if {$middle_band < $::minimum_middle_band} {
  lappend faults [format "the middle band is %.2f um tall" $middle_band]
}

foreach fault $faults {
  puts "floorplan fault: $fault"
}
if {[llength $faults] > 0} {
  error "the macro placement breaks the floorplan plan"
}
puts [format "floorplan: core %.3f x %.3f um, keep-out from (%.3f, %.3f), channel C %.2f um, middle band %.2f um" \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $keepout_x0 $keepout_y0 $channel_c $middle_band]

source [file join $::env(DESIGN_FLOW_DIR) pins.tcl]

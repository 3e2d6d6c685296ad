# Functional ECO on a grade's routed base: the patched copy's new logic (the
# cull behind the eye and the credit mend), spare cells, incremental routing
# and the repair of what they break.
# The grade (GRADE) is the only input; every path follows from it.

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set grade $::env(GRADE)
set root $::env(PROJECT_ROOT)
set base_results [file join $::env(WORK_HOME) results asap7 wimberley_drr base]
set patched_netlist [file join $root build eco1 src build $grade synth wimberley_drr.v]
set results $::env(RESULTS_DIR)
set ::eco_report [open [file join $::env(REPORTS_DIR) eco1_summary.txt] w]

proc note {text} {
  puts $text
  puts $::eco_report $text
  flush $::eco_report
}

proc save {step} {
  write_db [file join $::env(RESULTS_DIR) eco1_$step.odb]
  note "saved eco1_$step.odb"
}

# Names in the database escape the brackets of the netlist's names.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the layout"
  }
  return $inst
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

proc center {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc place_at {inst x y} {
  lassign [core_box] x0 y0 x1 y1
  set x [expr {min(max($x, $x0 + 1.0), $x1 - 2.0)}]
  set y [expr {min(max($y, $y0 + 1.0), $y1 - 2.0)}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# new logic from the patched netlist
# ----------------------------------------------------------------------
set patch [file join $results eco1_patch.tcl]
set liberty [file join $::env(PLATFORM_DIR) lib NLDM asap7sc7p5t_*_SS_nldm_*.lib*]
note [exec python3 [file join $root scripts eco_cones.py] $liberty [file join $base_results 6_final.v] \
  $patched_netlist $patch]

set ::cells {}
set ::registers {}
proc eco_cell {name master_name inputs} {
  lappend ::cells [list $name $master_name $inputs]
}
proc eco_register {name master_name inputs added} {
  lappend ::registers [list $name $master_name $inputs $added]
}
source $patch

set fillers {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isFiller] && [[$inst getMaster] getName] ni $fillers} {
    lappend fillers [[$inst getMaster] getName]
  }
}
remove_fillers
source [file join $::env(PLATFORM_DIR) fastroute.tcl]
global_route -start_incremental

# Every pin that the ECO connects or disconnects is kept, so that its net
# is routed again.
set ::touched_nets {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}
proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

set ::added {}
set ::new_net {}

# Combinational cells take the netlist's master; each output gets a net.
foreach entry $::cells {
  lassign $entry name master_name
  set inst [odb::dbInst_create [block] [master $master_name] eco1_$name]
  lappend ::added $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [odb::dbNet_create [block] eco1_${name}_[[$iterm getMTerm] getName]]
      $iterm connect $net
      dict set ::new_net "new $name [[$iterm getMTerm] getName]" $net
    }
  }
}

# Added registers become scan flops of the same size and threshold voltage,
# under their RTL names.
set ::new_flops {}
foreach entry $::registers {
  lassign $entry name master_name inputs added
  if {!$added} continue
  if {![regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master_name -> size threshold]} {
    error "register $name is a $master_name, which has no scan twin"
  }
  set flop [odb::dbInst_create [block] [master SDFH${size}_ASAP7_75t_${threshold}] [db_name $name]]
  lappend ::added $flop
  lappend ::new_flops $flop
  set net [odb::dbNet_create [block] eco1_[string map {[ _ ] _ . _ $ _} $name]_QN]
  [$flop findITerm QN] connect $net
  dict set ::new_net "new_register $name QN" $net
}

proc source_net {source} {
  switch [lindex $source 0] {
    old {
      set net [[[find_inst [lindex $source 1]] findITerm [lindex $source 2]] getNet]
    }
    port {
      set net [[[block] findBTerm [lindex $source 1]] getNet]
    }
    default {
      set net [dict get $::new_net $source]
    }
  }
  if {$net eq "NULL"} {
    error "source $source has no net"
  }
  return $net
}

# clock tree
# A new flop's clock pin goes on the leaf of its clock's tree nearest to it:
# the tree below the driver that the patched netlist names, through the
# tree's buffers only. Leaves that clock a gate are left out, since a new
# sink's load there delays every flop below the gates: four spare flops on
# one such leaf took 4.8 ps of hold from a three-lane multiplier's flops.
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    set gates 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match BUF* $master_name]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
        if {[string match ICG* $master_name]} {
          incr gates
        }
      }
    }
    if {$sinks && !$gates} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver_center {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [center [$iterm getInst]]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  lassign [$bterm getFirstPinLocation] found x y
  return [list [to_microns $x] [to_microns $y]]
}

proc nearest_net {nets point} {
  set best {}
  set best_distance 1e9
  foreach net $nets {
    set d [distance [net_driver_center $net] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

# Inputs of the new cells and registers, and the changed registers' pins.
foreach entry $::cells {
  lassign $entry name master_name inputs
  set inst [find_inst eco1_$name]
  foreach {pin source} $inputs {
    attach [$inst findITerm $pin] [source_net $source]
  }
}

set clock_roots {}
foreach entry $::registers {
  lassign $entry name master_name inputs added
  set flop [find_inst $name]
  foreach {pin source} $inputs {
    if {$pin eq "CLK"} {
      dict set clock_roots $flop [source_net $source]
      continue
    }
    attach [$flop findITerm $pin] [source_net $source]
  }
  if {!$added} {
    note "changed register $name: [join [dict keys $inputs] {, }] from the new logic"
  }
}

# first places
# A new cell starts at the mean of the placed cells on its nets, new cells
# among them once they have a place, and its clock root for a flop.
proc placed_neighbours {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lappend points [center $neighbour]
    }
  }
  return $points
}

for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $::added {
    set points [placed_neighbours $inst]
    if {[dict exists $clock_roots $inst]} {
      lappend points [net_driver_center [dict get $clock_roots $inst]]
    }
    if {![llength $points]} continue
    set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
    place_at $inst $x $y
  }
}

foreach flop $::new_flops {
  set leaf [nearest_net [clock_leaves [dict get $clock_roots $flop]] [center $flop]]
  attach [$flop findITerm CLK] $leaf
  note "new flop [$flop getName]: clock leaf [$leaf getName]"
}

# gates that the new logic replaces
# A cell whose outputs no longer reach any load goes, and so on backward.
set ::removed {}
proc unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return 1
}

proc sweep {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [$inst getName] in $::removed
          || [string match TIE* [$master getName]] || ![unloaded $inst]} continue
      set inputs {}
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend inputs [$input getNet]
        }
      }
      lappend ::removed [$inst getName]
      foreach input $inputs {
        touch $input
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set dead [$output getNet]
          $output disconnect
          if {![llength [$dead getITerms]] && ![llength [$dead getBTerms]]} {
            set ::touched_nets [lsearch -all -inline -not -exact $::touched_nets $dead]
            odb::dbNet_destroy $dead
          }
        }
      }
      odb::dbInst_destroy $inst
      lappend queue {*}$inputs
    }
  }
}

foreach net $::touched_nets {
  if {[$net getITerms] ne ""} {
    sweep $net
  }
}
note "removed [llength $::removed] gates: [join $::removed {, }]"

# ----------------------------------------------------------------------
# scan chains of at most 600 flops
# ----------------------------------------------------------------------
set ::chain_limit 600
set ::chains {}
set chain_file [open [file join $base_results scan_chains.txt]]
foreach line [split [read $chain_file] "\n"] {
  if {[string match #* $line] || $line eq ""} continue
  if {[lindex $line 0] eq "chain"} {
    lassign $line - index domain scan_input scan_output length
    dict set ::chains $index [dict create domain $domain input $scan_input output $scan_output flops {}]
  } else {
    set flop [[block] findInst $line]
    if {$flop eq "NULL"} {
      error "chain $index names $line, which the layout lacks"
    }
    dict with ::chains $index {
      lappend flops $flop
    }
  }
}
close $chain_file

set free_places 0
foreach index [dict keys $::chains] {
  if {[dict get $::chains $index domain] eq "core"} {
    incr free_places [expr {$::chain_limit - [llength [dict get $::chains $index flops]]}]
  }
}
note "free places on the core chains before the ECO: $free_places"

# The new flop goes between the two neighbours on a core chain with room
# that lengthen its wires least. The input flop of the pair keeps driving
# the same SI net, which now ends at the new flop.
proc stitch {flop {most 1e9}} {
  global chains chain_limit
  set point [center $flop]
  set best {}
  set best_cost 1e9
  dict for {index chain} $chains {
    if {[dict get $chain domain] ne "core"} continue
    set flops [dict get $chain flops]
    if {[llength $flops] >= $chain_limit} continue
    for {set i 1} {$i < [llength $flops]} {incr i} {
      set a [center [lindex $flops [expr {$i - 1}]]]
      set b [center [lindex $flops $i]]
      set cost [expr {[distance $a $point] + [distance $point $b] - [distance $a $b]}]
      if {$cost < $best_cost} {
        set best [list $index $i]
        set best_cost $cost
      }
    }
  }
  if {![llength $best] || $best_cost > $most} {
    return {}
  }
  lassign $best index position
  set next [lindex [dict get $chains $index flops] $position]
  set shift_net [[$next findITerm SI] getNet]
  attach [$flop findITerm SI] $shift_net
  attach [$next findITerm SI] [[$flop findITerm QN] getNet]
  dict set chains $index flops [linsert [dict get $chains $index flops] $position $flop]
  return [list $index $best_cost]
}

# scan_en leaves, each a buffer of the scan_en tree
proc scan_enable_leaves {} {
  set leaves {}
  foreach net [[block] getNets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}
set ::scan_enable_leaves [scan_enable_leaves]

proc join_scan {flop {most 1e9}} {
  set placed [stitch $flop $most]
  if {![llength $placed]} {
    return 0
  }
  attach [$flop findITerm SE] [nearest_net $::scan_enable_leaves [center $flop]]
  note [format "flop %s: chain %d, %.1f um more shift wire" [$flop getName] {*}$placed]
  return 1
}

foreach flop $::new_flops {
  if {![join_scan $flop]} {
    error "no core chain has room for [$flop getName]"
  }
}

# ----------------------------------------------------------------------
# spare cells
# ----------------------------------------------------------------------
# A cluster holds what a later fix in metal alone is expected to need: a
# decode change of a few gates, or a state bit. ASAP7 has no mux cell, so
# AO22 with one of the inverters serves as the mux.
set cluster_cells {
  inverter0 INVx1_ASAP7_75t_R
  inverter1 INVx1_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R
  nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R
  aoi AOI21x1_ASAP7_75t_R
  oai OAI21x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  mux AO22x1_ASAP7_75t_R
}
set spare_flop_master SDFHx1_ASAP7_75t_R

# A spare flop joins a chain only where that lengthens the shift wires by
# at most one grid step, so that its SI stays a short net.
#
# Cluster sites lie on a square grid of 32.4 um (120 rows), so that no point
# of a free grid square is more than 22.9 um from one. A site inside a macro
# or the keep-out moves to the nearest free point; holes that are still out
# of reach get a cluster of their own.
set reach 25.0
set pitch 32.4
set step 2.0

# The final step's settings lack the site, so the rows give it.
if {![info exists ::env(PLACE_SITE)]} {
  set ::env(PLACE_SITE) [[[lindex [[block] getRows] 0] getSite] getName]
}
set ::obstacles [list [keepout_box]]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend ::obstacles [list [expr {$x0 - 2.0}] [expr {$y0 - 2.0}] [expr {$x1 + 2.0}] [expr {$y1 + 2.0}]]
  }
}
proc free_point {x y} {
  lassign [core_box] cx0 cy0 cx1 cy1
  if {$x < $cx0 + 1.0 || $x > $cx1 - 3.0 || $y < $cy0 + 1.0 || $y > $cy1 - 3.0} {
    return 0
  }
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

lassign [core_box] cx0 cy0 cx1 cy1
set samples {}
for {set y [expr {$cy0 + 1.0}]} {$y <= $cy1 - 3.0} {set y [expr {$y + $step}]} {
  for {set x [expr {$cx0 + 1.0}]} {$x <= $cx1 - 3.0} {set x [expr {$x + $step}]} {
    if {[free_point $x $y]} {
      lappend samples [list $x $y]
    }
  }
}

set sites {}
for {set y [expr {$cy0 + $pitch / 2}]} {$y < $cy1} {set y [expr {$y + $pitch}]} {
  for {set x [expr {$cx0 + $pitch / 2}]} {$x < $cx1} {set x [expr {$x + $pitch}]} {
    set best {}
    set best_distance [expr {$pitch / 2}]
    foreach sample $samples {
      set d [distance $sample [list $x $y]]
      if {$d <= $best_distance} {
        set best $sample
        set best_distance $d
      }
    }
    if {[llength $best]} {
      lappend sites $best
    }
  }
}

proc worst_reach {samples sites} {
  set worst 0.0
  set worst_point {}
  foreach sample $samples {
    set nearest 1e9
    foreach site $sites {
      set nearest [expr {min($nearest, [distance $sample $site])}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point $sample
    }
  }
  return [list $worst $worst_point]
}

while 1 {
  lassign [worst_reach $samples $sites] worst point
  if {$worst <= $reach - 2.0} break
  lappend sites $point
}
note [format "spare clusters: %d, farthest free point %.1f um from one" [llength $sites] $worst]

set spare_count 0
set spare_flops 0
set index 0
foreach site $sites {
  lassign $site x y
  set tie [odb::dbInst_create [block] [master TIELOx1_ASAP7_75t_R] spare${index}_tie]
  set tie_net [odb::dbNet_create [block] spare${index}_low]
  [$tie findITerm L] connect $tie_net
  place_at $tie $x $y
  lappend ::added $tie
  foreach {kind master_name} $cluster_cells {
    set inst [odb::dbInst_create [block] [master $master_name] spare${index}_$kind]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    place_at $inst $x $y
    lappend ::added $inst
    incr spare_count
  }
  set flop [odb::dbInst_create [block] [master $spare_flop_master] spare${index}_flop]
  place_at $flop $x $y
  [$flop findITerm D] connect $tie_net
  set net [odb::dbNet_create [block] spare${index}_flop_QN]
  [$flop findITerm QN] connect $net
  # A spare flop needs a leaf within one grid step: a long wire to a far
  # leaf broke the clock slew limit on every sink of that leaf (108 ps
  # against 60 at three lanes, 151 um from the leaf's buffer).
  set core_leaves [clock_leaves [[[clock_mux core] findITerm Y] getNet]]
  set leaf [nearest_net $core_leaves [list $x $y]]
  if {[distance [net_driver_center $leaf] [list $x $y]] <= $pitch && [join_scan $flop $pitch]} {
    attach [$flop findITerm CLK] $leaf
    lappend ::added $flop
    lappend ::new_flops $flop
    incr spare_flops
  } else {
    odb::dbInst_destroy $flop
    odb::dbNet_destroy $net
  }
  incr index
}
foreach inst $::added {
  if {[string match spare* [$inst getName]] && ![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
note "spare cells: $spare_count gates and $spare_flops flops in [llength $sites] clusters, with [llength $sites] ties"

# chain list
set chain_file [open [file join $results scan_chains.txt] w]
puts $chain_file "# chain, domain, scan input, scan output and length, then its flops from input to output"
puts $chain_file "# Every flop drives the next one's SI from its inverted output QN."
dict for {index chain} $::chains {
  dict with chain {
    puts $chain_file "chain $index $domain $input $output [llength $flops]"
    foreach flop $flops {
      puts $chain_file [$flop getName]
    }
    note "chain $index: [llength $flops] flops"
  }
}
close $chain_file
save 1_edits

# ----------------------------------------------------------------------
# placement and routing
# ----------------------------------------------------------------------
global_connect
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
save 2_place

foreach inst $::added {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set rerouted 0
foreach net $::touched_nets {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "cells added [llength $::added], removed [llength $::removed], nets rerouted $rerouted"
global_route -end_incremental
detailed_route -output_drc [file join $::env(REPORTS_DIR) eco1_drc.rpt] \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $fillers
global_connect
save 3_route

# repair
# The block's own timing ECO follows on extracted parasitics, in both modes:
# hold buffers at the ends short of its margins and sizes on late paths.
# The paths that the ECO made or changed are then held to the base's hold
# margin, timed again after each round of routing.
close $::eco_report
source [file join $::env(DESIGN_FLOW_DIR) eco_timing.tcl]
source [file join $::env(DESIGN_FLOW_DIR) eco_hold.tcl]
set ::eco_report [open [file join $::env(REPORTS_DIR) eco1_summary.txt] a]

# worst paths through the new logic
set_mode func
set new_pins [get_pins -quiet -of_objects [get_cells -quiet eco1_*]]
foreach flop $::new_flops {
  if {![string match spare* [$flop getName]]} {
    lappend new_pins {*}[get_pins -quiet -of_objects [get_cells -quiet [$flop getName]]]
  }
}
foreach {scene kind} {slow max fast min} {
  set path [lindex [find_timing_paths -through $new_pins -path_delay $kind -scene $scene] 0]
  note [format "worst %s path through the new logic at %s: %.1f ps, %s to %s" $kind $scene \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $::eco_report

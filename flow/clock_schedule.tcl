# After the register tree: macros hung at the schedule's arrival, then setup and hold repair

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

# The skew schedule at the slow corner, in ps from the mean arrival at the
# registers. Every macro is planned 80 ps early.
set ::macro_offset -80.0
set ::macro_buffers {}
foreach threshold {SL L R} {
  foreach size {24 16f 12 10 8 6f 5 4 3 2} {
    lappend ::macro_buffers BUFx${size}_ASAP7_75t_$threshold
  }
}
set ::schedule_corner slow
set ::chain_buffer BUFx4_ASAP7_75t_SL
set ::chain_step 12.0
# Branches to the far band cross most of the die from the macro root, so
# their repeaters are strong and far apart, and their tap buffer drives the
# first stretch as strongly.
set ::repeater_reach 120.0
set ::repeater_buffer BUFx24_ASAP7_75t_SL
set ::tap_buffer BUFx4_ASAP7_75t_SL
set ::long_tap_buffer BUFx16f_ASAP7_75t_SL

# constraints after the tree
# Port delays count from the mean arrival at the registers, which the SDC
# finds once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::schedule_corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc macro_arrival {name pin_name} {
  return [slow_arrival [get_pins $name/$pin_name]]
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return "NULL"
}

proc iterm_location {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pin of a net nearest to a point, as {distance x y}, skipping macros.
proc nearest_pin {net x y} {
  set best {}
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} continue
    lassign [iterm_location $pin] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  return $best
}

# A macro hangs on its own branch: from the tap, a chain of delay buffers
# where the tap comes early, repeaters at most repeater_reach apart along the
# way, and a buffer beside the macro that drives its clock pin. Detailed
# placement moves them into legal sites.
proc new_clock_cell {name master_name x y} {
  set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [block] $name]
  $net setSigType CLOCK
  return $net
}

proc clear_repeaters {role} {
  foreach inst [[block] getInsts] {
    if {[string match clock_schedule_${role}_repeat* [$inst getName]]} {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Lays the repeaters from a tap point to the branch buffer, and returns the
# first input of the branch, which the tap or the chain drives.
proc lay_repeaters {role tap_x tap_y pin_x pin_y} {
  clear_repeaters $role
  set buffer [[block] findInst clock_schedule_$role]
  set reach [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
  set count [expr {int(ceil($reach / double([to_dbu $::repeater_reach]))) - 1}]
  set input [$buffer findITerm A]
  for {set k $count} {$k >= 1} {incr k -1} {
    set share [expr {double($k) / ($count + 1)}]
    set repeater [new_clock_cell clock_schedule_${role}_repeat$k $::repeater_buffer \
      [expr {$tap_x + $share * ($pin_x - $tap_x)}] [expr {$tap_y + $share * ($pin_y - $tap_y)}]]
    set net [new_clock_net clock_schedule_${role}_repeat${k}_net]
    [$repeater findITerm Y] connect $net
    $input connect $net
    set input [$repeater findITerm A]
  }
  return $input
}

# A branch starts at a tap buffer on the macro root's net, beside that net's
# pin nearest to the macro.
proc tap_buffer {role root_net x y master_name} {
  set inst [new_clock_cell clock_schedule_${role}_tap $master_name $x $y]
  set net [new_clock_net clock_schedule_${role}_tap_net]
  [$inst findITerm A] connect $root_net
  [$inst findITerm Y] connect $net
  return $inst
}

proc hang_macro {role name pin_name root_net target} {
  set inst [[block] findInst $name]
  set pin [$inst findITerm $pin_name]
  lassign [iterm_location $pin] pin_x pin_y

  set buffer [new_clock_cell clock_schedule_$role [lindex $::macro_buffers 0] $pin_x $pin_y]
  set net [new_clock_net clock_schedule_${role}_net]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  lassign [nearest_pin $root_net $pin_x $pin_y] reach tap_x tap_y
  set tap_master [expr {$reach > [to_dbu $::repeater_reach] ? $::long_tap_buffer : $::tap_buffer}]
  set tap_cell [tap_buffer $role $root_net $tap_x $tap_y $tap_master]
  set tap [[$tap_cell findITerm Y] getNet]
  set input [lay_repeaters $role $tap_x $tap_y $pin_x $pin_y]
  $input connect $tap
  estimate_parasitics -placement
  set error [expr {[macro_arrival $name $pin_name] - $target}]
  if {$error > 0} {
    puts [format "macro %s: the branch from the macro root comes %+.1f ps late" $role $error]
  }

  # delay chain
  set stage 0
  while {$error < -$::chain_step} {
    incr stage
    set delay [new_clock_cell clock_schedule_${role}_delay$stage $::chain_buffer $tap_x $tap_y]
    set delay_net [new_clock_net clock_schedule_${role}_delay${stage}_net]
    $input disconnect
    $input connect $delay_net
    [$delay findITerm A] connect $tap
    [$delay findITerm Y] connect $delay_net
    set input [$delay findITerm A]
    estimate_parasitics -placement
    set error [expr {[macro_arrival $name $pin_name] - $target}]
  }
  set_dont_touch [get_nets clock_schedule_${role}_*]
  set_dont_touch [get_cells clock_schedule_${role}_*]
  return [trim_macro $role $name $pin_name $target]
}

# The branch buffer's cell is chosen for the arrival nearest the target.
proc trim_macro {role name pin_name target} {
  set db [ord::get_db]
  set buffer [[block] findInst clock_schedule_$role]
  unset_dont_touch [get_cells [$buffer getName]]
  set best {}
  foreach master_name $::macro_buffers {
    $buffer swapMaster [$db findMaster $master_name]
    estimate_parasitics -placement
    set error [expr {[macro_arrival $name $pin_name] - $target}]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} {
      set best [list $error $master_name]
    }
  }
  lassign $best error master_name
  $buffer swapMaster [$db findMaster $master_name]
  set_dont_touch [get_cells [$buffer getName]]
  set tap [[[$buffer findITerm A] getNet] getName]
  while {[string match clock_schedule_* $tap]} {
    set driver [net_driver [[block] findNet $tap]]
    set tap [[[[$driver getInst] findITerm A] getNet] getName]
  }
  return [list $tap $master_name $error]
}

proc trim_macros {} {
  estimate_parasitics -placement
  set target [expr {[mean_clock_arrival core_clk $::schedule_corner] + $::macro_offset}]
  dict for {role entry} $::macro_clock_pins {
    lassign $entry name pin_name
    lassign [trim_macro $role $name $pin_name $target] tap master_name error
    puts [format "macro %-8s tap %-28s %-22s %+6.1f ps from target %.1f ps" \
      $role $tap $master_name $error $target]
  }
}

# macro root
# The mux drives the register tree's root buffer and one more buffer beside
# it for the macro branches, and nothing else. Taps on the mux's own net
# loaded it with 27 fF and added about 70 ps to every register's insertion.
# Every branch starts on the macro root's net and none on the register tree:
# branch taps on the tree's trunk nets, and their edits after routing, moved
# the registers' insertion by up to 30 ps from one layout to the next.
set mux [clock_mux core]
lassign [$mux getLocation] mux_x mux_y
set macro_root [new_clock_cell clock_schedule_macro_root BUFx24_ASAP7_75t_SL $mux_x $mux_y]
set macro_root_net [new_clock_net clock_macro_root_net]
[$macro_root findITerm A] connect [[$mux findITerm Y] getNet]
[$macro_root findITerm Y] connect $macro_root_net
set_dont_touch [get_cells clock_schedule_macro_root]
detailed_placement
estimate_parasitics -placement

# register mean
set ::register_mean [mean_clock_arrival core_clk $::schedule_corner]
set target [expr {$::register_mean + $::macro_offset}]
puts [format "core_clk mean register arrival %.1f ps at %s, macro target %.1f ps" \
  $::register_mean $::schedule_corner $target]

dict for {role entry} $::macro_clock_pins {
  lassign $entry name pin_name
  lassign [hang_macro $role $name $pin_name $macro_root_net $target] tap master_name error
  puts [format "macro %-8s %-36s tap %-28s %-22s %+6.1f ps from target" \
    $role $name $tap $master_name $error]
}
global_connect

# Each branch loads its tap and moves the mean a little, so the cells are
# chosen again against the new mean.
trim_macros

# d2d tree in step with core_clk
# In shift mode scan_clk drives both trees, so the d2d registers must arrive
# with the core registers, or the paths between the domains and the d2d
# outputs miss hold by the difference (about 100 ps). A chain of buffers
# after the d2d clock mux delays the whole d2d tree to core_clk's mean.
proc d2d_error {core_mean} {
  return [expr {[mean_clock_arrival d2d_clk $::schedule_corner] - $core_mean}]
}

proc balance_d2d {} {
  set core_mean [mean_clock_arrival core_clk $::schedule_corner]
  set mux [clock_mux d2d]
  set root [[$mux findITerm Y] getNet]
  set db [ord::get_db]

  lassign [$mux getLocation] mux_x mux_y
  set buffer [new_clock_cell clock_schedule_d2d BUFx16f_ASAP7_75t_SL $mux_x $mux_y]
  set net [new_clock_net clock_schedule_d2d_net]
  foreach pin [$root getITerms] {
    if {[$pin isInputSignal]} {
      $pin disconnect
      $pin connect $net
    }
  }
  [$buffer findITerm A] connect $root
  [$buffer findITerm Y] connect $net
  estimate_parasitics -placement
  set error [d2d_error $core_mean]

  set stage 0
  set head $buffer
  while {$error < -$::chain_step} {
    incr stage
    set delay [new_clock_cell clock_schedule_d2d_delay$stage $::chain_buffer $mux_x $mux_y]
    set delay_net [new_clock_net clock_schedule_d2d_delay${stage}_net]
    [$head findITerm A] disconnect
    [$head findITerm A] connect $delay_net
    [$delay findITerm A] connect $root
    [$delay findITerm Y] connect $delay_net
    set head $delay
    estimate_parasitics -placement
    set error [d2d_error $core_mean]
  }

  set best {}
  foreach master_name $::macro_buffers {
    $buffer swapMaster [$db findMaster $master_name]
    estimate_parasitics -placement
    set error [d2d_error $core_mean]
    if {![llength $best] || abs($error) < abs([lindex $best 0])} {
      set best [list $error $master_name]
    }
  }
  lassign $best error master_name
  $buffer swapMaster [$db findMaster $master_name]
  set_dont_touch [get_cells clock_schedule_d2d*]
  set_dont_touch [get_nets clock_schedule_d2d*]
  puts [format "d2d_clk tree delayed by %d stages and %s, %+.1f ps from core_clk's mean" $stage $master_name $error]
}

balance_d2d
global_connect

# repair with both corners
repair_timing_helper
detailed_placement

# Repair resizes registers, whose clock pins load the tree, so the branches
# are trimmed once more.
trim_macros
detailed_placement
estimate_parasitics -placement

# summary
set report [open [file join $::env(REPORTS_DIR) 4_cts_summary.txt] w]
puts $report [format "core_clk mean register arrival at %s: %.1f ps" $::schedule_corner \
  [mean_clock_arrival core_clk $::schedule_corner]]
dict for {role entry} $::macro_clock_pins {
  lassign $entry name pin_name
  puts $report [format "macro %-8s arrival %.1f ps" $role [macro_arrival $name $pin_name]]
}
puts $report [format "setup at slow: worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]
puts $report [format "hold at fast: worst slack %.1f ps, total negative slack %.1f ps" \
  [worst_slack -corner fast -min] [total_negative_slack -corner fast -min]]
close $report
write_stage_def 4_cts.def

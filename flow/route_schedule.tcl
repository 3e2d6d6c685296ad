# After detailed routing: the macro branches trimmed on extracted wires, the router's markers, the stage's DEF

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

# The branches were set on estimates from the placement, which misjudge the
# routed clock wires by tens of ps. They are therefore set again here on
# extracted parasitics, by the length of their delay chains and the cell of
# their last buffer.
set ::macro_offset -80.0
set ::macro_tolerance 4.0
set ::schedule_corner slow

# The plan's offset at FF. A branch's chain cells speed up more from SS to FF
# than the tree's wires and buffers, so a branch set to SS alone came up to
# 26 ps early at FF. Each branch is therefore set for the smaller of its two
# errors, SS and FF, and a stage moves it about 0.58 as far at FF as at SS.
set ::fast_corner fast
set ::fast_macro_offset -48.0
set ::fast_share 0.58
set ::chain_buffer BUFx4_ASAP7_75t_SL
set ::hold_margin 10.0
set ::scan_in_delay 60.0
set ::hold_buffer BUFx2_ASAP7_75t_R
set ::hold_buffers_at_end 4
set ::macro_buffers {}
foreach threshold {SL L R} {
  foreach size {24 16f 12 10 8 6f 5 4 3 2} {
    lappend ::macro_buffers BUFx${size}_ASAP7_75t_$threshold
  }
}

# The mean arrival at the registers comes from the constraints' own helper.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

proc slow_arrival {pin {corner ""}} {
  if {$corner eq ""} {
    set corner $::schedule_corner
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# A macro branch is held to the macro's arrival, the d2d chain to the mean
# of the d2d registers, both against core_clk's mean.
proc branch_error {role core_mean {corner ""}} {
  if {$corner eq ""} {
    set corner $::schedule_corner
  }
  set offset [expr {$corner eq $::fast_corner ? $::fast_macro_offset : $::macro_offset}]
  if {$role eq "d2d"} {
    return [expr {[mean_clock_arrival d2d_clk $corner] - $core_mean}]
  }
  set target [expr {$core_mean + $offset}]
  set buffer [[block] findInst clock_schedule_$role]
  set load [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
  foreach pin [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      set load $pin
    }
  }
  return [expr {[slow_arrival [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] $corner] - $target}]
}

# the larger of a branch's errors at SS and FF
proc both_errors {role} {
  set slow [branch_error $role $::core_mean]
  set fast [branch_error $role $::fast_mean $::fast_corner]
  return [list $slow $fast [expr {max(abs($slow), abs($fast))}]]
}

# The chain runs from the branch's tap buffer to the buffer beside the macro;
# its head is found by walking back from that buffer.
proc chain_of {role} {
  set chain [list [[block] findInst clock_schedule_$role]]
  while 1 {
    set net [[[lindex $chain 0] findITerm A] getNet]
    if {![string match clock_schedule_${role}_* [$net getName]] || [string match *_tap_net [$net getName]]} {
      return [list $net $chain]
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set chain [linsert $chain 0 [$pin getInst]]
      }
    }
  }
}

proc touched {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc lengthen_chain {role} {
  lassign [chain_of $role] tap chain
  set head [lindex $chain 0]
  set stage 1
  while {[[block] findInst clock_schedule_${role}_delay$stage] ne "NULL"} {
    incr stage
  }
  set delay [odb::dbInst_create [block] [[ord::get_db] findMaster $::chain_buffer] clock_schedule_${role}_delay$stage]
  $delay setLocation {*}[$head getLocation]
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create [block] clock_schedule_${role}_delay${stage}_net]
  $net setSigType CLOCK
  [$head findITerm A] disconnect
  [$head findITerm A] connect $net
  [$delay findITerm A] connect $tap
  [$delay findITerm Y] connect $net
  touched $tap
}

proc shorten_chain {role} {
  lassign [chain_of $role] tap chain
  if {![string match clock_schedule_${role}_delay* [[lindex $chain 0] getName]]} {
    return 0
  }
  set head [lindex $chain 0]
  set next [lindex $chain 1]
  set net [[$head findITerm Y] getNet]
  [$next findITerm A] disconnect
  [$head findITerm A] disconnect
  odb::dbInst_destroy $head
  odb::dbNet_destroy $net
  [$next findITerm A] connect $tap
  touched $tap
  return 1
}

proc trim_branch {role core_mean} {
  set buffer [[block] findInst clock_schedule_$role]
  set best {}
  foreach master_name $::macro_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master_name]
    lassign [both_errors $role] error fast worst
    if {![llength $best] || $worst < [lindex $best 2]} {
      set best [list $error $master_name $worst $fast]
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  return $best
}

# A branch still late with its fastest last buffer gets a stronger tap
# buffer, which drives the wire toward the macro faster at the cost of a
# little more load on the macro root.
proc trim_tap {role core_mean} {
  set tap_cell [[block] findInst clock_schedule_${role}_tap]
  if {$tap_cell eq "NULL"} {
    return
  }
  set original [[$tap_cell getMaster] getName]
  set best {}
  foreach size {4 6f 8 10 12 16f} {
    set master_name BUFx${size}_ASAP7_75t_SL
    $tap_cell swapMaster [[ord::get_db] findMaster $master_name]
    set worst [lindex [both_errors $role] 2]
    if {![llength $best] || $worst < [lindex $best 0]} {
      set best [list $worst $master_name]
    }
  }
  if {[lindex $best 1] ne $original} {
    touched [[$tap_cell findITerm A] getNet]
    touched [[$tap_cell findITerm Y] getNet]
  }
  $tap_cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
}

# The branches are held apart from repair, and let go here while they are set.
unset_dont_touch [get_cells clock_schedule_*]
unset_dont_touch [get_nets clock_schedule_*]

set roles [lmap inst [[block] getInsts] {
  expr {[regexp {^clock_schedule_([a-z0-9]+)$} [$inst getName] -> role] ? $role : [continue]}
}]

for {set round 1} {$round <= 3} {incr round} {
  read_routed_parasitics 5_schedule
  set core_mean [mean_clock_arrival core_clk $::schedule_corner]
  set ::core_mean $core_mean
  set ::fast_mean [mean_clock_arrival core_clk $::fast_corner]
  set edits 0
  foreach role $roles {
    lassign [both_errors $role] error fast worst
    puts [format "round %d: branch %-8s %+6.1f ps from its target at SS, %+6.1f at FF, core_clk mean %.1f ps" \
      $round $role $error $fast $core_mean]
    if {$worst <= $::macro_tolerance || (abs($error) <= $::macro_tolerance && abs($fast) <= 2 * $::macro_tolerance)} {
      continue
    }
    incr edits
    global_route -start_incremental

    # A chain stage is worth about 19 ps at the slow corner. The shift that
    # balances the SS and FF errors sets the count. The tap stays on the macro
    # root's net, so a branch late with no chain left gets a stronger tap
    # buffer below, and the register tree is never touched.
    set shift [expr {-($error + $fast) / (1.0 + $::fast_share)}]
    set stages [expr {round(-$shift / 19.0)}]
    for {set i 0} {$i < $stages} {incr i} {
      if {![shorten_chain $role]} {
        break
      }
    }
    for {set i 0} {$i < -$stages} {incr i} {
      lengthen_chain $role
    }
    lassign [trim_branch $role $core_mean] error master_name worst fast
    if {$error > $::macro_tolerance && $fast > $::macro_tolerance} {
      trim_tap $role $core_mean
      lassign [trim_branch $role $core_mean] error master_name worst fast
    }
    puts [format "         now %d cells, %s, %+6.1f ps at SS, %+6.1f at FF" [llength [lindex [chain_of $role] 1]] \
      $master_name $error $fast]

    detailed_placement
    foreach inst [lindex [chain_of $role] 1] {
      foreach pin [$inst getITerms] {
        if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND}} {
          touched [$pin getNet]
        }
      }
    }
    global_route -end_incremental
  }
  if {!$edits} {
    break
  }
  global_connect
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1
}

set_dont_touch [get_cells clock_schedule_*]
set_dont_touch [get_nets clock_schedule_*]

# hold on the routed wires
# The constraints are read again on extracted parasitics, so that the port
# delays count from the register nearest the mean as routed, and the ends
# that then miss hold at either corner get buffers in a routing ECO. The
# repair itself works on estimates from the placement.
read_routed_parasitics 5_schedule
read_sdc $::env(FUNC_SDC)
read_routed_parasitics 5_schedule
global_route -start_incremental

# scan inputs
# The flow loads no shift constraints, and func.sdc bounds the scan inputs
# for setup alone. Each scan input therefore gets at least scan_in_delay
# ahead of its first flop, read from the late arrivals at the fast corner on
# extracted wires, which covers the skew and hold time in shift.
proc fast_late {pin} {
  with_output_to_variable text [list report_arrival -scene fast -digits 3 $pin]
  set times {}
  foreach {-> rise fall} [regexp -all -inline {\(core_clk \^\) r [-0-9.]+:([-0-9.]+) f [-0-9.]+:([-0-9.]+)} $text] {
    lappend times $rise $fall
  }
  if {![llength $times]} {
    error "no arrival at [get_full_name $pin]"
  }
  return [tcl::mathfunc::min {*}$times]
}

set added 0
foreach port [get_ports scan_in*] {
  foreach endpoint [get_fanout -from $port -endpoints_only -flat] {
    if {[catch {fast_late $endpoint}]} {
      puts "[get_full_name $port]: no timed path to [get_full_name $endpoint], left as it is"
      continue
    }
    while {[fast_late $endpoint] - [fast_late $port] < $::scan_in_delay} {
      insert_buffer -buffer_cell $::hold_buffer -load_pins $endpoint \
        -buffer_name hold -net_name hold_net
      incr added
    }
  }
}
puts "scan input buffers: $added"

estimate_parasitics -placement
repair_timing -hold -hold_margin $::hold_margin -verbose
detailed_placement
global_route -end_incremental
global_connect
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1

# The repair goes by estimates, which make short paths slower than routed
# wires do, so the ends still short of the margin on extracted wires get a
# buffer ahead of them, one at a time.
read_routed_parasitics 5_schedule
global_route -start_incremental
set mended 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::hold_margin] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    continue
  }
  for {set i 0} {$i < $::hold_buffers_at_end} {incr i} {
    if {[get_property $endpoint slack_min] >= $::hold_margin} {
      break
    }
    insert_buffer -buffer_cell $::hold_buffer -load_pins $endpoint -buffer_name hold -net_name hold_net
    incr mended
  }
}
puts "hold buffers on extracted wires: $mended"

detailed_placement
global_route -end_incremental
global_connect
detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc.rpt] -verbose 1

# router markers
set markers 0
set drc_report [file join $::env(REPORTS_DIR) 5_route_drc.rpt]
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
}
set report [open [file join $::env(REPORTS_DIR) 5_2_route_summary.txt] w]
puts $report "router markers after detailed routing: $markers"
close $report

write_stage_def 5_2_route.def

# Clock targets of a placed or routed layout: insertion, skew and the skew schedule
#
# CHECK_DEF=layout.def [CHECK_SPEF=file] [CHECK_CORNER=slow|typical|fast] router scripts/check_clock.tcl
# CHECK_ODB=layout.odb in place of CHECK_DEF reads the router's own database,
# and a database with global routes is timed on them.
#
# Without CHECK_CORNER the script runs itself once for each corner, one
# corner loaded per session, and fails if any corner fails.

set project [file normalize [file join [file dirname [info script]] ..]]

# limits of the specification, in ps
set insertion_limit 350.0
set skew_limit 80.0
set schedule_tolerance 15.0

# planned offsets from the mean arrival at the registers outside the schedule
set corner_libraries {slow SS typical TT fast FF}
set macro_offsets {slow -80.0 typical -60.0 fast -48.0}
set macro_groups {
  u_state_master   {state_master}
  u_state_shadow0  {state_shadow0}
  u_state_shadow1  {state_shadow1}
  u_state_shadow2  {state_shadow2}
  u_state_shadow3  {state_shadow3}
  u_ingress_ram    {ingress_ram}
  u_outq0          {outq0}
  u_outq1          {outq1}
  u_outq2          {outq2}
  u_outq3          {outq3}
}
set issue_loop_patterns {u_issue.credit* u_issue.last_queue* u_retire.oldest_seq*}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# every corner in a session of its own
if {![info exists ::env(CHECK_CORNER)]} {
  set status 0
  foreach corner [dict keys $corner_libraries] {
    set ::env(CHECK_CORNER) $corner
    if {[catch {exec [info nameofexecutable] -exit -no_init [info script] >@ stdout 2>@ stderr}]} {
      set status 1
    }
  }
  puts "clock check: [expr {$status ? "fail" : "pass"}]"
  exit $status
}

set corner $::env(CHECK_CORNER)
set failures 0
if {![dict exists $corner_libraries $corner]} {
  puts "FAIL unknown corner $corner"
  exit 1
}
if {[info exists ::env(CHECK_ODB)]} {
  set layout $::env(CHECK_ODB)
} elseif {[info exists ::env(CHECK_DEF)]} {
  set layout $::env(CHECK_DEF)
} else {
  set layout ""
}
if {![file readable $layout]} {
  puts "FAIL no readable layout in CHECK_DEF or CHECK_ODB"
  exit 1
}

# libraries and layout
set platform $::env(FLOW_HOME)/platforms/asap7
set tag [dict get $corner_libraries $corner]
foreach threshold {RVT LVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${threshold}_${tag}_nldm] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
if {[info exists ::env(CHECK_ODB)]} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_64x256.lef
  read_def $layout
}

set ::clock_tree_built 1
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl

# parasitics
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {!$routed && [info exists ::env(CHECK_ODB)] && [grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "estimated from the global routes"
} elseif {$routed} {
  # Extraction takes cut resistances from the technology layers, where the
  # kit's LEF has none, so they are set to the platform's figures (ohm). The
  # timer sees the extracted parasitics only once their SPEF is read back.
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set spef [file join [file dirname [file normalize $layout]] check_clock_$corner.spef]
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the routed wires"
} else {
  # Estimates price the clock trunks by their routing layers, which a DEF
  # doesn't carry, so they are taken from the flow's settings.
  set settings [read [open $project/flow/config.mk]]
  foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![regexp -line "^\\s*export\\s+$variable\\s*\\??=\\s*(\\S+)" $settings -> layer($variable)]} {
      fail "no $variable in flow/config.mk"
      exit 1
    }
  }
  set_routing_layers -signal $layer(MIN_ROUTING_LAYER)-$layer(MAX_ROUTING_LAYER) \
    -clock $layer(MIN_CLK_ROUTING_LAYER)-$layer(MAX_ROUTING_LAYER)
  # The platform prices clock wires at 51 ohm/um, while the trunks are
  # routed on M5 and above at 19.
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "corner $corner ($tag), parasitics $parasitics"

# Each register's arrival is taken midway between its early and late
# latency, as the constraints do for the port budgets. Insertion is judged
# on the late latency.
proc arrivals {pins} {
  set found {}
  foreach pin $pins {
    if {![llength [get_property $pin clocks]]} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    dict set found [get_full_name $pin] [list [expr {($early + $late) / 2.0}] $late]
  }
  return $found
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[[[ord::get_db] findMaster $master_name] isBlock] || [string match ICG* $master_name]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# port registers
# Registers on a path from or to a port, other than the clocks, the scan
# ports (held off by the mode) and the reset pins, which are bounded apart.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk d2d_clk scan_clk scan_mode scan_en core_rst_n d2d_rst_n}} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach cell [get_fanout -from $data_inputs -endpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  dict set port_cells [get_full_name $cell] 1
}

# groups of each clock
# Insertion is the late arrival at each register and macro clock pin, with
# the clock's edge at the port and the 5% derate of the constraints. The
# input driver that the constraints put on the port adds about 2 ps there.
set total_registers 0
set insertion_pins {}
foreach clock {core_clk d2d_clk} {
  set members [dict create outside {} issue {} ports {}]
  foreach {name values} [arrivals [register_clock_pins $clock]] {
    set cell [string range $name 0 [expr {[string last / $name] - 1}]]
    set group outside
    foreach pattern $::issue_loop_patterns {
      if {[string match $pattern $cell]} {
        set group issue
      }
    }
    if {$group eq "outside" && [dict exists $port_cells $cell]} {
      set group ports
    }
    dict lappend members $group [list $name {*}$values]
  }
  incr total_registers [llength [dict get $members outside]]
  if {$clock eq "core_clk"} {
    foreach group {outside issue ports} {
      foreach entry [dict get $members $group] {
        lappend insertion_pins [list [lindex $entry 2] [lindex $entry 0]]
      }
    }
  }
  set outside [dict get $members outside]
  if {[llength $outside] < 10} {
    fail "$clock: only [llength $outside] registers outside the schedule"
    continue
  }

  set middles [lmap entry $outside { lindex $entry 1 }]
  set lates [lmap entry $outside { lindex $entry 2 }]
  set register_mean [mean $middles]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  puts [format "%s: %d registers outside the schedule, mean arrival %.1f ps, skew %.1f ps" \
    $clock [llength $outside] $register_mean $skew]
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }

  # flop groups of the schedule
  # Every member is held to the group's planned offset, and the member
  # farthest from it gives the group's figure. A group mean would hide one
  # late flop among thirty.
  foreach {group label} {issue "issue loop" ports "port registers"} {
    set entries [dict get $members $group]
    if {![llength $entries]} {
      if {$clock eq "core_clk"} {
        fail "$clock: no $label found"
      }
      continue
    }
    set planned 0.0
    set worst_name ""
    set worst_offset 0.0
    set off_plan 0
    set offsets {}
    foreach entry $entries {
      set offset [expr {[lindex $entry 1] - $register_mean}]
      lappend offsets $offset
      if {abs($offset - $planned) > $schedule_tolerance} {
        incr off_plan
      }
      if {$worst_name eq "" || abs($offset - $planned) > abs($worst_offset - $planned)} {
        set worst_name [lindex $entry 0]
        set worst_offset $offset
      }
    }
    puts [format "  %-16s planned %+6.1f  achieved %+6.1f ps at %s (members %d, from %+.1f to %+.1f, mean %+.1f)" \
      $label $planned $worst_offset $worst_name [llength $offsets] \
      [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [mean $offsets]]
    if {$off_plan} {
      fail [format "%s %s member %s offset %+.1f ps, planned %+.1f within %.0f ps (%d of %d members off plan)" \
        $clock $label $worst_name $worst_offset $planned $schedule_tolerance $off_plan [llength $offsets]]
    }
  }

  # macros
  if {$clock ne "core_clk"} {
    continue
  }
  set planned [dict get $macro_offsets $corner]
  foreach {group pattern} $macro_groups {
    set found {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      fail "$group: [llength $found] macros match $pattern"
      continue
    }
    set inst [lindex $found 0]
    set clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_register_clock"]
    set values [arrivals $clock_pins]
    if {[dict size $values] != 1} {
      fail "$group: no clock arrival at the macro"
      continue
    }
    lappend insertion_pins [list [lindex [dict values $values] 0 1] [lindex [dict keys $values] 0]]
    set offset [expr {[lindex [dict values $values] 0 0] - $register_mean}]
    puts [format "  %-16s planned %+6.1f  achieved %+6.1f ps" $group $planned $offset]
    if {abs($offset - $planned) > $schedule_tolerance} {
      fail [format "%s offset %+.1f ps, planned %+.1f within %.0f ps" $group $offset $planned $schedule_tolerance]
    }
  }
}

if {$total_registers == 0} {
  fail "no registers found"
}

# core_clk insertion
if {[llength $insertion_pins] < 10} {
  fail "core_clk: no insertion measured"
} else {
  lassign [lindex [lsort -real -decreasing -index 0 $insertion_pins] 0] insertion pin
  puts [format "core_clk insertion %.1f ps at %s, over %d register and macro clock pins" \
    $insertion $pin [llength $insertion_pins]]
  if {$corner eq "slow" && $insertion > $insertion_limit} {
    fail [format "core_clk insertion %.1f ps over %.0f ps" $insertion $insertion_limit]
  }
}
puts "corner $corner: [expr {$failures ? "fail ($failures)" : "pass"}]"
exit [expr {$failures ? 1 : 0}]

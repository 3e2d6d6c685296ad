# Timing ECO on the routed design, both modes, on extracted parasitics

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

# The router's timer reads the paths into the macros up to 11 ps worse than
# sign-off on the same parasitics and the scan inputs within 1 ps, so small
# margins cover the difference and the wires that the ECO reroutes.
set ::eco_setup_margin 10.0
set ::eco_hold_margin 5.0

# Shift ends get a wider hold margin. Chain heads fed by the scan_in ports
# read 3 to 5 ps lower at sign-off than here after the ECO's own rerouting,
# and a buffer on an SI pin costs no functional path anything.
set ::eco_shift_hold_margin 12.0

# Ends fed from a data input port get a wider margin still, in both modes.
# Sign-off times one corner at a time and takes the register nearest that
# corner's mean as the port delays' reference, where this script, with
# both corners loaded, takes one near both means: cmd_data into the skid
# buffer read 1.8 ps lower at FF there, and a chain head fed by scan_in 4.2.
set ::eco_port_hold_margin 16.0
set ::eco_hold_buffer BUFx2_ASAP7_75t_R
set ::eco_hold_buffers_at_end 4
set ::eco_setup_passes 4
set ::eco_report [open [file join $::env(REPORTS_DIR) 6_eco_summary.txt] w]

proc eco_note {text} {
  puts $text
  puts $::eco_report $text
}

# parasitics
# The shift scenes read the same SPEF under a name of its own.
proc read_extracted {name} {
  set spef [read_routed_parasitics 6_$name]
  read_spef -name eco $spef
}

proc short_ends {scene delay} {
  return [llength [find_timing_paths -path_delay $delay -scene $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]]
}

proc mode_figures {when} {
  foreach {mode late early} {func slow fast shift shift_slow shift_fast} {
    set_mode $mode
    eco_note [format "%s: %s setup %.1f ps at %s (%d ends miss), hold %.1f ps at %s (%d ends miss)" \
      $when $mode [worst_slack -scene $late -max] $late [short_ends $late max] \
      [worst_slack -scene $early -min] $early [short_ends $early min]]
  }
  set_mode func
}

# modes
# The flow's constraints give way to both modes, each read after the
# parasitics so that the port delays count from the mean arrival on them.
read_extracted eco_routed
set ::clock_tree_built 1
set_mode func
read_sdc $::env(FUNC_SDC)
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES) -spef eco
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES) -spef eco
read_sdc -mode shift $::env(SHIFT_SDC)
mode_figures "before"

set fillers {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isFiller] && [[$inst getMaster] getName] ni $fillers} {
    lappend fillers [[$inst getMaster] getName]
  }
}
remove_fillers
source [file join $::env(PLATFORM_DIR) fastroute.tcl]
global_route -start_incremental

set ::changed {}

# setup
# Cells on the worst path to each late end are tried at every drive strength
# and threshold voltage of their function that the flow allows. A change
# stays when it gains at that end and loses nothing at the worst end of either
# corner.
proc allowed {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return 1
}

proc alternatives {master} {
  if {![regexp {^(.+)x[0-9]+[a-z]*_ASAP7_75t_(R|L|SL)$} [$master getName] -> function]} {
    return {}
  }
  set pins [lsort [lmap term [$master getMTerms] { $term getName }]]
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${function}x\[0-9\]+\[a-z\]*_ASAP7_75t_(R|L|SL)\$" $name]} continue
      if {![allowed $name] || [get_lib_cells -quiet */$name] eq ""} continue
      if {[lsort [lmap term [$other getMTerms] { $term getName }]] ne $pins} continue
      lappend found $other
    }
  }
  return $found
}

proc end_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max -scene slow] 0]
  return [get_property $path slack]
}

proc size_path {endpoint} {
  set path [lindex [find_timing_paths -to $endpoint -path_delay max -scene slow] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} continue
    lappend cells $inst
  }

  set gained 0
  foreach inst $cells {
    set start [end_slack $endpoint]
    set worst_late [worst_slack -scene slow -max]
    set worst_early [worst_slack -scene fast -min]
    set best [list $start [$inst getMaster]]
    set original [$inst getMaster]
    foreach master [alternatives $original] {
      if {$master eq $original} continue
      $inst swapMaster $master
      set slack [end_slack $endpoint]
      if {$slack > [lindex $best 0] + 0.5
          && [worst_slack -scene slow -max] >= min($worst_late, $slack) - 0.1
          && [worst_slack -scene fast -min] >= min($worst_early, $::eco_hold_margin)} {
        set best [list $slack $master]
      }
    }
    $inst swapMaster [lindex $best 1]
    if {[lindex $best 1] ne $original} {
      lappend ::changed $inst
      incr gained
      eco_note [format "  %s %s -> %s, %+.1f ps" [$inst getName] [$original getName] \
        [[lindex $best 1] getName] [expr {[lindex $best 0] - $start}]]
    }
  }
  return $gained
}

set_mode func
set sized 0
for {set pass 1} {$pass <= $::eco_setup_passes} {incr pass} {
  set late [find_timing_paths -path_delay max -scene slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::eco_setup_margin]
  if {![llength $late]} break
  set gained 0
  foreach path $late {
    set endpoint [get_property $path endpoint]
    eco_note [format "setup pass %d: %s %.1f ps" $pass [get_full_name $endpoint] [get_property $path slack]]
    incr gained [size_path $endpoint]
  }
  incr sized $gained
  if {!$gained} break
}

# hold
# Each end short of the margin at the fast corner, in either mode, gets
# buffers ahead of its pin, one at a time.
proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "net [$net getName] has no driver"
}

proc pad_hold {mode scene margin {from {}}} {
  set_mode $mode
  set added 0
  foreach path [find_timing_paths {*}$from -path_delay min -scene $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port]} {
      eco_note [format "hold %s: port %s %.1f ps, not buffered" $mode \
        [get_full_name $endpoint] [get_property $path slack]]
      continue
    }
    set load [[block] findInst [get_full_name [get_cells -of_objects $endpoint]]]
    for {set i 0} {$i < $::eco_hold_buffers_at_end} {incr i} {
      set slack [get_property [lindex [find_timing_paths -to $endpoint -path_delay min -scene $scene] 0] slack]
      if {$slack >= $margin} break
      insert_buffer -buffer_cell $::eco_hold_buffer -load_pins $endpoint \
        -buffer_name hold -net_name hold_net
      set buffer [[net_driver [[$load findITerm [get_property $endpoint lib_pin_name]] getNet]] getInst]
      lappend ::changed $buffer
      incr added
      eco_note [format "hold %s: %s %.1f ps, buffer %s" $mode [get_full_name $endpoint] $slack [$buffer getName]]
    }
  }
  set_mode func
  return $added
}

set buffered [pad_hold func fast $::eco_hold_margin]
set data_inputs [lmap port [all_inputs] {
  expr {[get_full_name $port] in {core_clk d2d_clk scan_clk scan_mode scan_en core_rst_n d2d_rst_n} ? [continue] : $port}
}]
incr buffered [pad_hold func fast $::eco_port_hold_margin [list -from $data_inputs]]
incr buffered [pad_hold shift shift_fast $::eco_shift_hold_margin]
incr buffered [pad_hold shift shift_fast $::eco_port_hold_margin [list -from $data_inputs]]
eco_note "cells resized $sized, hold buffers added $buffered"

# placement and wires
# Only new and resized cells may move. Every net on a pin of theirs is
# routed again.
set locked {}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $::changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched 0
foreach inst $::changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
eco_note "nets rerouted $touched"

global_route -end_incremental
set drc_report [file join $::env(REPORTS_DIR) 6_eco_drc.rpt]
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $fillers
check_placement
global_connect

set markers 0
if {[file exists $drc_report]} {
  set markers [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
}
eco_note "router markers after the ECO: $markers"

read_extracted eco_final
mode_figures "after"
close $::eco_report

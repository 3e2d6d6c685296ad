# Scan chains by location within each clock domain, and the scan_en tree

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set chain_limit 600
set db [ord::get_db]

proc center {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

# Items ({object x y}) are cut into strips by x, each of near-equal count.
# A strip runs north along its west half and back south along its east half,
# so that both of its ends are near the south edge and its scan pins.
proc strip_order {items count} {
  set items [lsort -real -index 1 $items]
  set strips {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    set strip [lrange $items $first $last]
    set half [expr {[llength $strip] / 2}]
    set north [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set south [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    lappend strips [concat $north $south]
  }
  return $strips
}

# clock domains
# A net's clock is the functional clock port behind it, through buffers,
# inverters, the scan clock muxes and the clock input of clock gates.
proc clock_ports {net} {
  global clock_ports_of
  set key [$net getId]
  if {[info exists clock_ports_of($key)]} {
    return $clock_ports_of($key)
  }
  set clock_ports_of($key) {}
  set ports {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } elseif {[$master isSequential]} {
      error "[$inst getName] drives a clock from a register"
    } else {
      set inputs [lmap input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL"} {set input} else continue
      }]
    }
    foreach input $inputs {
      if {[$input getNet] ne "NULL"} {
        lappend ports {*}[clock_ports [$input getNet]]
      }
    }
  }
  set clock_ports_of($key) [lsort -unique $ports]
  return $clock_ports_of($key)
}

set domains {core core_clk d2d d2d_clk}
set flops_of [dict create core {} d2d {}]
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set ports [clock_ports [[$inst findITerm CLK] getNet]]
  set found {}
  dict for {domain clock} $domains {
    if {$clock in $ports} {
      lappend found $domain
    }
  }
  if {[llength $found] != 1} {
    error "[$inst getName] is clocked from {$ports}, not from exactly one functional clock"
  }
  dict lappend flops_of [lindex $found 0] [concat $inst [center $inst]]
}

# Scan ports by chain number. The netlist may keep a bus or split it into
# escaped names.
proc scan_ports {stem} {
  set ports [dict create]
  set pattern [format {^%s\\?\[(\d+)\\?\]$} $stem]
  foreach bterm [[block] getBTerms] {
    if {[regexp $pattern [$bterm getName] -> index]} {
      dict set ports $index $bterm
    }
  }
  return $ports
}

# Chains are shared out in proportion to each domain's flops.
set scan_inputs [scan_ports scan_in]
set scan_outputs [scan_ports scan_out]
set chain_count [dict size $scan_inputs]
if {$chain_count == 0 || [dict size $scan_outputs] != $chain_count} {
  error "the design has [dict size $scan_inputs] scan inputs and [dict size $scan_outputs] scan outputs"
}
set flop_total [expr {[llength [dict get $flops_of core]] + [llength [dict get $flops_of d2d]]}]
set d2d_chains [expr {max(1, round($chain_count * [llength [dict get $flops_of d2d]] / double($flop_total)))}]
set chains_of [dict create core [expr {$chain_count - $d2d_chains}] d2d $d2d_chains]

# A synchronizer's first stage must not drive scan_out, so it never ends a chain.
proc first_sync_stage {inst} {
  set pattern {sync[^/.]*[/.](.*[/.])?stage1}
  if {[regexp $pattern [$inst getName]]} {
    return 1
  }
  set output [[$inst findITerm QN] getNet]
  return [expr {$output ne "NULL" && [regexp $pattern [$output getName]]}]
}

set chains {}
foreach domain {core d2d} {
  set count [dict get $chains_of $domain]
  foreach strip [strip_order [dict get $flops_of $domain] $count] {
    set chain [lmap item $strip {lindex $item 0}]
    if {[llength $chain] > $chain_limit} {
      error "a $domain chain holds [llength $chain] flops, over $chain_limit"
    }
    set last [expr {[llength $chain] - 1}]
    for {set i $last} {$i >= 0 && [first_sync_stage [lindex $chain $i]]} {incr i -1} {}
    if {$i < 0} {
      error "a $domain chain holds only synchronizer first stages"
    }
    if {$i != $last} {
      set chain [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
    }
    lappend chains [list $domain $chain]
  }
}

# stitching
# scan_out ports are tied low in the netlist. Each port is taken off its tie,
# which goes with any port buffer on it, and the last flop of its chain
# drives it through a buffer.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {$iterm getNet} else continue
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_unloaded $input
    }
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $chain_file "# chain, domain, scan input, scan output and length, then its flops from input to output"
puts $chain_file "# Every flop drives the next one's SI from its inverted output QN."

set index 0
foreach entry $chains {
  lassign $entry domain chain
  set input_net [[dict get $scan_inputs $index] getNet]
  set previous $input_net
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create [block] "[$flop getName]_scan"]
      [$flop findITerm QN] connect $previous
    }
  }

  set port [dict get $scan_outputs $index]
  set tied_net [$port getNet]
  $port disconnect
  remove_unloaded $tied_net
  set port_net [odb::dbNet_create [block] [$port getName]]
  $port connect $port_net

  set buffer [odb::dbInst_create [block] $buffer_master "scan_out${index}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [center [lindex $chain end]] x y
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus PLACED

  puts $chain_file "chain $index $domain [[dict get $scan_inputs $index] getName] [$port getName] [llength $chain]"
  foreach flop $chain {
    puts $chain_file [$flop getName]
  }
  puts [format "scan chain %2d: %s, %d flops" $index $domain [llength $chain]]
  incr index
}
close $chain_file

# scan_en tree
# Loads are grouped by location, a leaf buffer drives each group, and branch
# buffers drive the leaves from the port's net.
proc buffer_level {net loads group_size master level} {
  set strips [expr {max(1, round(sqrt([llength $loads] / double($group_size))))}]
  set ordered [concat {*}[strip_order $loads $strips]]
  set drivers {}
  for {set first 0} {$first < [llength $ordered]} {incr first $group_size} {
    set group [lrange $ordered $first [expr {$first + $group_size - 1}]]
    set name "scan_en_${level}_[llength $drivers]"
    set group_net [odb::dbNet_create [block] $name]
    set buffer [odb::dbInst_create [block] $master ${name}_buffer]
    set x 0.0
    set y 0.0
    foreach item $group {
      lassign $item iterm load_x load_y
      $iterm disconnect
      $iterm connect $group_net
      set x [expr {$x + $load_x / [llength $group]}]
      set y [expr {$y + $load_y / [llength $group]}]
    }
    [$buffer findITerm Y] connect $group_net
    [$buffer findITerm A] connect $net
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
  }
  return $drivers
}

# The tree hangs from the port's net, or from the output of the buffer that
# port buffering put on it.
set scan_enable_net [[[block] findBTerm scan_en] getNet]
set port_loads [lmap iterm [$scan_enable_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {set iterm} else continue
}]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match BUF* [[$port_buffer getMaster] getName]]} {
    set scan_enable_net [[$port_buffer findITerm Y] getNet]
  }
}

set loads {}
dict for {domain flops} $flops_of {
  foreach item $flops {
    lassign $item flop x y
    lappend loads [list [$flop findITerm SE] $x $y]
  }
}
set leaves [buffer_level $scan_enable_net $loads 32 [$db findMaster BUFx4_ASAP7_75t_R] leaf]
set branches [buffer_level $scan_enable_net $leaves 16 [$db findMaster BUFx8_ASAP7_75t_R] branch]
puts "scan_en tree: [llength $loads] loads, [llength $leaves] leaf and [llength $branches] branch buffers"

global_connect
write_stage_def 3_3_place_gp.def

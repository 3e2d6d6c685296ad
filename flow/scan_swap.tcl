# Scan flops in place of the plain flops

source [file join $::env(DESIGN_FLOW_DIR) setup.tcl]

set db [ord::get_db]

# The kit's scan flop SDFH has only an inverted output. DFFHQN maps onto it
# directly, and DFFHQx4 gets an inverter behind it to keep its output's sense.
# SE and SI are connected by location after the first placement.
set swapped 0
set inverted 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set master_name [$master getName]
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} $master_name -> size threshold]} {
    set output_pin QN
  } elseif {[regexp {^DFFHQ(x4)_ASAP7_75t_(\w+)$} $master_name -> size threshold]} {
    set output_pin Q
  } elseif {[regexp {^(SDFH|ICG)} $master_name]} {
    continue
  } else {
    error "no scan twin for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set data_net [[$inst findITerm D] getNet]
  set clock_net [[$inst findITerm CLK] getNet]
  set output_net [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_${threshold}]
  set flop [odb::dbInst_create [block] $scan_master $name]
  [$flop findITerm D] connect $data_net
  [$flop findITerm CLK] connect $clock_net

  if {$output_pin eq "QN"} {
    if {$output_net ne "NULL"} {
      [$flop findITerm QN] connect $output_net
    }
  } else {
    set inverted_net [odb::dbNet_create [block] ${name}_inverted]
    [$flop findITerm QN] connect $inverted_net
    set inverter [odb::dbInst_create [block] [$db findMaster INVx2_ASAP7_75t_${threshold}] \
      ${name}_output_inverter]
    [$inverter findITerm A] connect $inverted_net
    if {$output_net ne "NULL"} {
      [$inverter findITerm Y] connect $output_net
    }
    incr inverted
  }
  incr swapped
}

puts "scan swap: $swapped flops, $inverted with an output inverter"

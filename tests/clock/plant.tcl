# A fault planted in a good layout for the clock check

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set queue [$block findInst u_outq1.u_queue_ram.u_ram]
set clock_pin [$queue findITerm clk]

switch $::env(FAULT) {
  macro_on_root {
    # The macro is moved onto the net that the core clock mux drives.
    set mux [[lindex [[[$block findBTerm core_clk] getNet] getITerms] 0] getInst]
    set root [[$mux findITerm Y] getNet]
    $clock_pin disconnect
    $clock_pin connect $root
  }
  macro_unclocked {
    $clock_pin disconnect
  }
  issue_member_late {
    # One issue-loop flop is clocked through two buffers beside it, about
    # 50 ps at SS, while the other members stay on their leaves. That keeps
    # the insertion under its limit, so only the member check can catch it.
    set flops [lsort [lmap inst [$block getInsts] {
      if {![string match u_issue.credit* [$inst getName]]} continue
      $inst getName
    }]]
    set flop [$block findInst [lindex $flops 0]]
    set flop_clock [$flop findITerm CLK]
    set leaf [$flop_clock getNet]
    lassign [$flop getLocation] x y
    set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    $flop_clock disconnect
    set driver_net $leaf
    for {set stage 0} {$stage < 2} {incr stage} {
      set buffer [odb::dbInst_create $block $buffer_master planted_clock_delay_$stage]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $driver_net
      set driver_net [odb::dbNet_create $block planted_clock_delay_net_$stage]
      [$buffer findITerm Y] connect $driver_net
    }
    $flop_clock connect $driver_net
    puts "planted: [$flop getName] clocked through two buffers"
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_def $::env(BAD_DEF)

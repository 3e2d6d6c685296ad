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
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_def $::env(BAD_DEF)

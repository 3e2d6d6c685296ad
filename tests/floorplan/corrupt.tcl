# Writes a copy of a placed DEF with one planted fault (FAULT): a cell in the
# keep-out, a macro in R180, a cmd pin on the east edge, or a wider die.

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(GOOD_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]

switch $::env(FAULT) {
  keepout_cell {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$die xMax] - 20000}] [expr {[$die yMax] - 20000}]
        break
      }
    }
  }
  macro_orient {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  pin_side {
    place_pin -pin_name cmd_valid -layer M4 -location [list [expr {[$die xMax] / 1000.0}] 30.012] \
      -pin_size {0.192 0.024} -force_to_die_boundary
  }
  die_size {
    $block setDieArea [odb::new_Rect 0 0 [expr {[$die xMax] + 2160}] [$die yMax]]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}

write_def $::env(BAD_DEF)

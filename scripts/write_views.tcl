# Timing view of the routed block in one mode at one corner
# One session for each, since a session with several corners loaded writes
# the slow corner's clock-to-output into the fast view.

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# The model leaves out exceptions with -to. Those of the functional mode
# bound paths between the two clocks, which no arc of the model spans. The
# shift mode's false path into every flop's D pin is given to it as disabled
# D checks instead, which drop the same paths.
if {$::env(VIEW_MODE) eq "shift"} {
  set_disable_timing -from CLK -to D \
    [get_cells -of_objects [get_pins -of_objects [all_registers -edge_triggered] -filter "lib_pin_name == D"]]
}

write_timing_model -library_name wimberley_drr_$::env(VIEW_MODE)_$::env(VIEW_CORNER) $::env(VIEW_LIB)

# The input checks of the block's own timing, for scripts/raise_model_checks.py
# The model writer leaves out some paths through a cell arc from one output
# pin to another: the kit's full adder times its SN output from its CON
# output too. Its setup arcs then read up to 12 ps less than the block's own
# timing, at the inputs whose worst path runs through an adder. The block's
# setup and hold at each input are written here, from the same parasitics,
# as the worst over the registers that each input edge reaches at zero input
# and clock slew, with no uncertainty (the top's clocks bring it). Paths under
# a set_max_delay are bounded apart and left out, as in the model.
set_clock_uncertainty 0 [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
  dict set clock_ports [get_name $clock] [get_full_name [get_property $clock sources]]
}
set checks {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [dict values $clock_ports]} {
    continue
  }
  foreach {check side} {setup max hold min} {
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || ![$end is_check]} {
          continue
        }
        set clock [dict get $clock_ports [get_name [get_property $end endpoint_clock]]]
        set points [get_property $end points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set required [expr {[get_property [lindex $points end] required] - [sta::time_sta_ui [$end target_clk_time]]}]
        set margin [expr {$check eq "setup" ? $delay - $required : $required - $delay}]
        set key [list $check $name $clock $edge]
        if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
          dict set checks $key $margin
        }
      }
    }
  }
}
set file [open $::env(VIEW_CHECKS) w]
dict for {key margin} $checks {
  puts $file [join [list {*}$key [format %.3f $margin]] "\t"]
}
close $file
puts "[dict size $checks] input checks of the block in $::env(VIEW_CHECKS)"

# area and leakage
# The area is the block's footprint, keep-out included, as for any hard
# macro. Leakage comes from the timer's power report at this corner.
set block [ord::get_db_block]
set die [$block getDieArea]
set area [expr {double([$die dx]) * [$die dy] / [$block getDefUnits] ** 2}]

report_power -format json -digits 6 > $::env(VIEW_LIB).power.json
set file [open $::env(VIEW_LIB).power.json]
set power [read $file]
close $file
file delete $::env(VIEW_LIB).power.json
if {![regexp {"Total": \{[^\}]*"leakage": ([0-9.eE+-]+)} $power -> leakage]} {
  error "no total leakage in the power report"
}

set file [open $::env(VIEW_LIB)]
set model [read $file]
close $file
set watts {W 1 mW 1e-3 uW 1e-6 nW 1e-9 pW 1e-12}
if {![regexp {leakage_power_unit : 1(\w+);} $model -> unit] || ![dict exists $watts $unit]} {
  error "no leakage power unit in the model"
}
set leakage [expr {$leakage / [dict get $watts $unit]}]
if {[regsub {(\n  cell \("wimberley_drr"\) \{\n    area : )[^;]*;} $model \
      "\\1[format %.3f $area];\n    cell_leakage_power : [format %.1f $leakage];" model] != 1} {
  error "no area in the model's cell"
}
set file [open $::env(VIEW_LIB) w]
puts -nonewline $file $model
close $file
puts [format "area %.3f um2, leakage %.1f %s" $area $leakage $unit]

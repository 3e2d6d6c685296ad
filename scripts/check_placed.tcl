# Placed design against one mode's constraints, with its macros and supplies
# LAYOUT_ODB, MODE_SDC, CHECK_LOG, PLACE_STAGE and LIBERTY_FILES come from make.

foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL: $text"
}

# constraints
# Every warning while the SDC is read counts, since most name a port, pin or
# cell that matches nothing.
set log $::env(CHECK_LOG)
log_begin $log
read_sdc $::env(MODE_SDC)
puts "check_setup"
check_setup -verbose
log_end

set reading 1
set unconstrained 0
set stream [open $log]
foreach line [split [read $stream] "\n"] {
  if {$line eq "check_setup"} {
    set reading 0
  } elseif {$reading && [regexp {^\[WARNING (STA-\d+)\]} $line]} {
    fail "constraint: $line"
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set unconstrained $count
  } elseif {$unconstrained && [regexp {^  (\S+)$} $line -> pin]} {
    fail "unconstrained endpoint $pin"
  } elseif {![regexp {^  } $line]} {
    set unconstrained 0
  }
}
close $stream

# macros
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set one [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set other [[lindex $macros $j] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax]
        && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
# After global placement the standard cells are off their rows, so their
# legality and their rail contacts wait for the detailed placement. The fixed
# macros, taps and grid are judged at either stage.
set global [expr {$::env(PLACE_STAGE) eq "global"}]
if {!$global && [catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open
      if {$open <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open > 20} {
  fail "[expr {$open - 20}] more supply pins are not on a supply net"
}
set grid_options [expr {$global ? "-floorplanning" : ""}]
set supplies 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supplies
  if {[catch {check_power_grid -net [$net getName] {*}$grid_options} message]} {
    fail "supply net [$net getName]: $message"
  }
}
if {!$supplies} {
  fail "the design has no supply net"
}

puts "[llength $macros] macros, $supplies supply nets, [llength $failures] failures"
if {[llength $failures]} {
  puts "placed design: FAIL"
  exit 1
}
puts "placed design: pass"

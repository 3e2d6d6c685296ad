# Constraints of one mode as the top reads them, resolved on the routed block

set corners $::env(VIEW_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEW_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_ODB)
foreach corner $corners {
  read_spef -corner $corner [string map [list %CORNER% $corner] $::env(VIEW_SPEF)]
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# reference pins
# Each at_mean_arrival of the constraints becomes the register clock pin that
# it names with every corner loaded, so that one file serves all corners.
set file [open $::env(MODE_SDC)]
set source_lines [split [read $file] \n]
close $file
set lines [list [lindex $source_lines 0] \
  "# Written by scripts/write_sdc_views.tcl from $::env(MODE_SDC) for the routed layout."]
set references {}
foreach line [lrange $source_lines 1 end] {
  if {[regexp {^source\s} $line]} {
    continue
  }
  if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $line -> name clock]} {
    set pin_name [string map {[ \\[ ] \\]} [get_full_name [lindex [at_mean_arrival $clock] 3]]]
    dict set references $name "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
    lappend lines "# Port delays on $clock count from the clock arrival at $pin_name," \
      "# the register clock pin nearest the mean arrival of $clock at [join $corners {, }]."
    puts "$clock: reference pin $pin_name"
    continue
  }
  dict for {name words} $references {
    set line [string map [list "{*}\$$name" $words] $line]
  }
  lappend lines $line
}

# skew schedule
# The schedule's table gives each group's offset at each corner and its reason.
# A group is a macro wrapper (u_outq0..3 stands for four) or a set of flops.
set file [open $::env(VIEW_PLAN)]
set plan [split [read $file] \n]
close $file
set start [lsearch -exact $plan "Skew schedule"]
set rulers [lsearch -all -regexp [lrange $plan $start end] {^=+( +=+)+$}]
if {$start < 0 || [llength $rulers] < 3} {
  error "no skew schedule table in $::env(VIEW_PLAN)"
}
lassign [lmap index [lrange $rulers 0 2] { expr {$start + $index} }] top middle bottom
set columns [regexp -all -inline -indices {=+} [lindex $plan $top]]
lset columns end 1 end
set header [lmap column $columns { string trim [string range [lindex $plan $top+1] {*}$column] }]
if {[lrange $header 0 3] ne {Group SS TT FF} || [llength $header] != 5} {
  error "the skew schedule's columns are $header"
}

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] ""
  }
}
set rows {}
foreach line [lrange $plan $middle+1 $bottom-1] {
  set cells [lmap column $columns { string trim [string range $line {*}$column] }]
  if {[lindex $cells 0] eq "" && [llength $rows]} {
    lset rows end 4 "[lindex $rows end 4] [lindex $cells 4]"
    continue
  }
  set first [lindex [lindex $cells 0] 0]
  set names [list $first]
  if {[regexp {^(\w*?)(\d+)\.\.(\d+)$} $first -> stem low high]} {
    set names {}
    for {set index $low} {$index <= $high} {incr index} {
      lappend names $stem$index
    }
  }
  set members {}
  foreach name $names {
    foreach macro [dict keys $macros] {
      if {[lsearch -exact [split $macro .] $name] >= 0} {
        lappend members $macro
        dict set macros $macro $name
      }
    }
  }
  lappend rows [list {*}[lrange $cells 0 4] $members]
}
dict for {macro group} $macros {
  if {$group eq ""} {
    error "macro $macro is in no group of the skew schedule"
  }
}

lappend lines "" "# skew schedule" \
  "# Planned clock arrival of each group against the mean at the registers outside" \
  "# the schedule, in ps, at each corner. The clock tree holds these offsets, and" \
  "# no constraint here sets them." \
  "#" [format "# %-20s %6s %6s %6s  %s" group SS TT FF instances]
foreach row $rows {
  lassign $row group ss tt ff reason members
  lappend lines [format "# %-20s %6s %6s %6s  %s" $group [lindex $ss 0] [lindex $tt 0] [lindex $ff 0] \
    [expr {[llength $members] ? [join $members {, }] : "flops"}]] "#   $reason"
}

set text [join $lines \n]
regsub -all {\n{3,}} $text "\n\n" text
regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock [^\n]*)\n\}} \
  $text {\1} text
foreach helper {at_mean_arrival mean_clock_arrival clock_tree_built /opt/signoff "{*}"} {
  if {[string first $helper $text] >= 0} {
    error "$helper is left in the view of $::env(MODE_SDC)"
  }
}
set file [open $::env(VIEW_SDC) w]
puts $file [string trimright $text]
close $file

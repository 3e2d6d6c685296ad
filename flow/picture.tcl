# Layout picture of a placed or routed DEF

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_lef $lef_dir/fakeram7_64x256.lef
read_def $::env(LAYOUT_DEF)

# Rails, the M5 and M6 straps and the lower signal layers are hidden, so
# that cells, macros, the M7 supply pins and the ports stand out.
set hidden {}
foreach layer {M1 M2 M3 M5 M6 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
foreach control {"Instances/Physical/Fill cell" "Misc/Instances/Names"} {
  lappend hidden -display_option [list $control false]
}

# The placement-blockage hatch is hidden as well. The viewer paints it over
# the keep-out and over every macro, and at many scales it comes out as grey
# and pale squares some 16 um wide on a diagonal instead of a fine hatch.
lappend hidden -display_option [list "Blockages/Placement" false]

# drawn area
# The die and a margin for the port markers, which stand outside the edge.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {0.03 * [$die dx] / $dbu}]
set area [list \
  [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]

# Cells are drawn only where they span a few pixels, so the picture is drawn
# large and then scaled down. Every grade is drawn at the same scale, so that
# each shows the same detail.
set microns_per_pixel 0.125
set large [file rootname $::env(LAYOUT_PICTURE)]_large.png
save_image -area $area -resolution $microns_per_pixel {*}$hidden $large

# Cells named by LAYOUT_MARKS, such as the spare clusters' ties, get a ring
# each, since at the picture's scale a cluster is a few pixels.
set marks {}
if {[info exists ::env(LAYOUT_MARKS)]} {
  set radius [expr {4.0 / $microns_per_pixel}]
  foreach inst [$block getInsts] {
    if {![string match $::env(LAYOUT_MARKS) [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 / $dbu - [lindex $area 0]) / $microns_per_pixel}]
    set y [expr {([lindex $area 3] - ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / $microns_per_pixel}]
    lappend marks -draw [format "circle %.0f,%.0f %.0f,%.0f" $x $y [expr {$x + $radius}] $y]
  }
  puts "marked [expr {[llength $marks] / 2}] cells"
  set marks [list -fill none -stroke yellow -strokewidth [expr {1.2 / $microns_per_pixel}] {*}$marks]
}

# The PNG is written without time stamps, so that an unchanged layout gives
# an unchanged file.
exec convert $large {*}$marks -resize 900x -colors 64 -define png:exclude-chunks=date,time \
  $::env(LAYOUT_PICTURE)
file delete $large

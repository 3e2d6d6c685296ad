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

# Cells are drawn only where they span a few pixels, so the picture is drawn
# large and then scaled down.
set large [file rootname $::env(LAYOUT_PICTURE)]_large.png
save_image -width 2000 {*}$hidden $large
exec convert $large -resize 900x -colors 64 $::env(LAYOUT_PICTURE)
file delete $large

# Synthesis of wimberley_drr at the slow corner
# gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out [lindex $argv 0]
set sdc [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(THREADS)

read_liberty {*}$::env(LIBERTY_FILES)

# Flops without a scan twin are barred, since the layout swaps every flop
# for SDFH. Scan flops themselves come only from that swap. The small xp
# cells are barred as in the platform.
set_dont_use {
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
  DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
  *x1p*_ASAP7* *xp*_ASAP7*
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R

# Registers keep their names and polarity, so that the sign-off checks and
# the equivalence check pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the grade's defines, such as its lane count
set defines {}
foreach define $::env(RTL_DEFINES) {
  lappend defines -define $define
}
read_rtl -top wimberley_drr {*}$defines {*}$sources
link_design wimberley_drr
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages -removed $out/removed.txt
report_results
report_cell_usage
write_netlist $out/wimberley_drr.v
write_cell_counts -netlist $out/wimberley_drr.v -top wimberley_drr $out/cell_counts.txt

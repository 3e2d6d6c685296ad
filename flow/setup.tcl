# Wimberley-DRR layout plan, shared by the flow's hook scripts

# outline of the grade being built
source [file join $::env(DESIGN_FLOW_DIR) grades $::env(GRADE).tcl]
set ::core_margin 1.08

# The north-east corner is kept free for the die's PLL and process monitor.
set ::keepout_width_share 0.25
set ::keepout_height_share [expr {1.0 / 3.0}]

# macro bands
set ::channel_width 22.0
set ::channel_tolerance 2.0
set ::port_strip_height 8.0

# Macros that stand back to back keep a gap of three grid steps. Abutted,
# their obstructions left metal-spacing markers between them on M1 to M4.
set ::back_to_back_gap 1.296
set ::minimum_middle_band 20.0

# Macro origins go on this grid so that rows, sites and the M4 and M5 tracks
# all line up with the macro edges and pins.
set ::macro_grid_x 0.432
set ::macro_grid_y 0.048

proc block {} {
  return [ord::get_db_block]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc placement_site {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "no site $::env(PLACE_SITE) in the libraries"
}

# core and keep-out boxes in microns
proc core_box {} {
  set core [[block] getCoreArea]
  return [list [to_microns [$core xMin]] [to_microns [$core yMin]] \
    [to_microns [$core xMax]] [to_microns [$core yMax]]]
}

proc die_box {} {
  set die [[block] getDieArea]
  return [list [to_microns [$die xMin]] [to_microns [$die yMin]] \
    [to_microns [$die xMax]] [to_microns [$die yMax]]]
}

# The keep-out is a quarter of the core width by a third of the core height,
# and reaches out to the die edge. Its lower edge lies half a row below a row
# boundary, so that the rail on that boundary, which the row beneath needs,
# stays clear of its obstructions.
proc keepout_box {} {
  lassign [core_box] x0 y0 x1 y1
  lassign [die_box] die_x0 die_y0 die_x1 die_y1
  set site [placement_site]
  set site_width [to_microns [$site getWidth]]
  set row_height [to_microns [$site getHeight]]
  set width [snap_up [expr {($x1 - $x0) * $::keepout_width_share}] $site_width]
  set height [snap_up [expr {($y1 - $y0) * $::keepout_height_share}] $row_height]
  return [list [expr {$x1 - $width}] [expr {$y1 - $height - $row_height / 2}] $die_x1 $die_y1]
}

# Macros are found by master and by the name of their wrapper instance.
# Every role must match exactly one instance.
proc design_macros {} {
  set roles {
    master  fakeram_256x128 {state_master}
    shadow0 fakeram_256x128 {state_shadow0}
    shadow1 fakeram_256x128 {state_shadow1}
    shadow2 fakeram_256x128 {state_shadow2}
    shadow3 fakeram_256x128 {state_shadow3}
    ingress fakeram7_64x256 {ingress_ram}
    queue0  fakeram7_64x256 {outq0}
    queue1  fakeram7_64x256 {outq1}
    queue2  fakeram7_64x256 {outq2}
    queue3  fakeram7_64x256 {outq3}
  }
  set macros [dict create]
  foreach {role master_name pattern} $roles {
    set found {}
    foreach inst [[block] getInsts] {
      if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      error "macro $role: [llength $found] instances of $master_name match $pattern"
    }
    dict set macros $role [lindex $found 0]
  }

  set block_count 0
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr block_count
    }
  }
  if {$block_count != [dict size $macros]} {
    error "the design has $block_count macros, the plan places [dict size $macros]"
  }
  return $macros
}

# The kit cell that selects a functional clock or scan_clk at a tree's root,
# found by its wrapper's instance name. After the tree is built the port's net
# may drive buffers ahead of it, so the port's first load is not the mux.
proc clock_mux {domain} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[string match "*u_${domain}_clock_mux*" [$inst getName]]
        && [string match "AO22*" [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] clock muxes found for $domain"
  }
  return [lindex $found 0]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc write_stage_def {name} {
  write_def [file join $::env(RESULTS_DIR) $name]
}

# routed parasitics
# Extraction takes cut resistances from the technology layers, where the
# kit's LEF has none, so they get the platform's figures (ohm). The timer
# sees extracted parasitics only once their SPEF is read back.
proc set_cut_resistances {} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
  }
}

proc read_routed_parasitics {name} {
  set spef [file join $::env(RESULTS_DIR) $name.spef]
  set_cut_resistances
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  return $spef
}

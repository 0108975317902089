# PLATFORM FILES
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

# Corner name to the Liberty process tag of the cell libraries.
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF

proc read_platform_lefs {macro_lefs} {
  read_lef $::tech_lef
  foreach vt $::vt_tags {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $macro_lefs {
    read_lef $lef
  }
}

# Cell libraries come first, because the first Liberty file sets the units.
proc read_corner_libraries {corner macro_libs} {
  set tag $::corner_tag($corner)
  foreach vt $::vt_tags {
    set flavor ${vt}VT
    read_liberty $::lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    read_liberty [string map [list CORNER $corner] $lib]
  }
  source $::platform_dir/liberty_suppressions.tcl
}

# ROUTER HOOKS
# Commands of the router's own are kept with the build, which writes them to a file for each hook point.
proc run_hook {name} {
  if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
    uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
  }
}

# STAGE FILES
proc stage_path {stage ext} {
  return $::env(BUILD_DIR)/$stage.$ext
}

proc read_stage {stage corner} {
  read_db [stage_path $stage odb]
  read_corner_libraries $corner $::macro_libs
}

proc write_stage {stage} {
  write_db [stage_path $stage odb]
  write_def [stage_path $stage def]
}

proc report_file {name} {
  file mkdir $::env(BUILD_DIR)/reports
  return $::env(BUILD_DIR)/reports/$name
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan twin of a register that the scan swap replaces, or NULL for one that it keeps.
proc scan_twin {inst} {
  foreach pattern $::scan_exclude {
    if {[regexp $pattern [$inst getName]]} {
      return NULL
    }
  }
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  return $twin
}

# Area in um2 of the cells, of the cells once the scan swap is done, and of the blocks (macros and hardened
# partitions).
proc instance_areas {} {
  set cells 0.0
  set scan_cells 0.0
  set blocks 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set blocks [expr {$blocks + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    set twin [scan_twin $inst]
    if {$twin ne "NULL"} {
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    set scan_cells [expr {$scan_cells + $area}]
  }
  return [list $cells $scan_cells $blocks]
}

# Target density for global placement: the share of the free row area that the movable cells fill, plus a
# margin for the buffers that repair adds, and no lower than least.
proc placement_density {margin least} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  set movable 0.0
  set fixed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$inst isFixed]} {
      set fixed [expr {$fixed + $area}]
    } else {
      set movable [expr {$movable + $area}]
    }
  }
  return [expr {min(0.95, max($least, $movable / ($row_area - $fixed) + $margin))}]
}

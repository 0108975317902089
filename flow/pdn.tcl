source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
read_stage floorplan slow

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} $core_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
foreach connect $core_connects {
  lassign $connect lower upper cut_pitch
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# MACRO GRIDS
foreach grid $macro_grids {
  lassign $grid cell halo connects straps
  define_pdn_grid -name grid_$cell -voltage_domains CORE -macro -cells $cell -halo $halo
  foreach {layer strap} $straps {
    add_pdn_stripe -grid grid_$cell -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
      -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  }
  foreach connect $connects {
    lassign $connect lower upper cut_pitch
    if {$cut_pitch eq ""} {
      add_pdn_connect -grid grid_$cell -layers [list $lower $upper]
    } else {
      add_pdn_connect -grid grid_$cell -layers [list $lower $upper] -cut_pitch $cut_pitch
    }
  }
}

pdngen -failed_via_report [report_file pdn_failed_vias.rpt]
check_power_grid -net VDD
check_power_grid -net VSS

write_stage pdn

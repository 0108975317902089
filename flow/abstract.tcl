source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
read_stage $stage $corner

# CONSTRAINTS
# The views are written without the port drivers of the SDC, because the timing model would count the clock
# port's driver into every arc: set_driving_cell does nothing in this session. One corner is loaded a session,
# so the fast view keeps its own clock-to-output.
rename set_driving_cell {}
proc set_driving_cell {args} {}
source $platform_dir/setRC.tcl
if {$stage eq "final"} {
  read_spef $::env(BUILD_DIR)/layout/final.spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set suffix ""
} else {
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
  estimate_parasitics -placement
  set suffix .estimate
}

# VIEWS
# Views of a placement rest on ideal clocks and estimated wires, so their names carry "estimate".
set abstract_dir $::env(BUILD_DIR)/abstract
file mkdir $abstract_dir
write_timing_model -library_name ${design}_${corner}[string map {. _} $suffix] -cell_name $design \
  $abstract_dir/${design}_$corner$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design$suffix.lef
}

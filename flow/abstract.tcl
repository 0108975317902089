source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
read_stage place $corner

# CONSTRAINTS
# The views are written without the port drivers of the SDC, because the timing model would count the clock
# port's driver into every arc: set_driving_cell does nothing in this session. One corner is loaded a session,
# so the fast view keeps its own clock-to-output.
rename set_driving_cell {}
proc set_driving_cell {args} {}
set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# VIEWS
# Both views rest on a placement with ideal clocks and estimated wires, so their names carry "estimate".
set abstract_dir $::env(BUILD_DIR)/abstract
file mkdir $abstract_dir
write_timing_model -library_name ${design}_${corner}_estimate -cell_name $design $abstract_dir/${design}_$corner.estimate.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.estimate.lef
}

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
  set lef $abstract_dir/$design$suffix.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # The partition's signals stop below the open layers, where it has only its supply straps, which are pins of the
  # view. Their blanket obstruction goes, so that the top may run wires over the partition between the straps.
  if {[info exists open_layers] && [llength $open_layers]} {
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept {}
    set in_obs 0
    set skip 0
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
        set skip 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        set skip [expr {$layer in $open_layers}]
      }
      if {!$skip} {
        lappend kept $line
      }
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $kept "\n"]
    close $handle
  }
}

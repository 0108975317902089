# Cell libraries of a corner, in the order that they are read: the first Liberty file sets the units.
proc library_files {corner macro_libs} {
  set tag $::corner_tag($corner)
  set files {}
  foreach vt $::vt_tags {
    set flavor ${vt}VT
    lappend files $::lib_dir/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
  }
  foreach lib $macro_libs {
    lappend files [string map [list CORNER $corner] $lib]
  }
  return $files
}

# Both corners in one session, for the repairs after the clock tree: setup at the slow corner, hold at the fast
# one. Reports that are compared with sign-off load one corner a session.
proc read_stage_corners {stage} {
  read_db [stage_path $stage odb]
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [library_files $corner $::macro_libs] {
      read_liberty -corner $corner $file
    }
  }
  source $::platform_dir/liberty_suppressions.tcl
}

# Constraints after the tree: port budgets count from the mean clock arrival at the registers.
proc read_constraints_built {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

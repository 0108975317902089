source flow/platform.tcl
source flow/corners.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/closure.tcl
read_stage_corners place

set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
unset_dont_use $hold_cells

# SCAN ENABLE TREE
# The stitch step keeps the tree out of placement repair; its upper levels span the die and break the slew limit
# that sign-off holds on every net, so repair may now size and buffer it.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match scan_en_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match scan_en* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# CLOCK TREE
# The skew bound keeps the tree builder from spending skew on the data paths, which the partition's port budgets
# and the crossing registers cannot take.
run_hook cts_start
set tree_options [list -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
  -max_sink_slew $cts_max_sink_slew -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -apply_ndr root_only]
source flow/clock_gates.tcl
copy_clock_gates $gate_span_limit
set trunk [file exists flow/$::env(LEVEL)/clock_trunk.tcl]
if {$trunk} {
  source flow/$::env(LEVEL)/clock_trunk.tcl
  trunk_before_tree
  detailed_placement
}
clock_tree_synthesis {*}$tree_options
if {$trunk} {
  trunk_after_tree
}
detailed_placement
if {$trunk} {
  foreach cell [concat $trunk_cells $root_cells] {
    $cell setPlacementStatus FIRM
  }
}

# The port budgets count from the mean arrival of the built tree.
read_constraints_built
if {$trunk} {
  balance_clocks
  set_dont_touch [get_cells clk_trunk_*]
}
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin_cts
repair_timing -hold -hold_margin $hold_margin

# SCAN CHAIN HEADS
# In scan mode the scan inputs count from the mean arrival of the tree with no least delay, so a chain's head
# register, clocked after the mean, misses hold; the functional constraints leave these paths untimed, so
# repair does not see them. Each scan input gets a few buffers, kept from later repair.
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  for {set step 0} {$step < $scan_head_buffers} {incr step} {
    set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $scan_head_buffer \
      -buffer_name scan_head_buf -net_name scan_head_net]
    set_dont_touch $buffer
  }
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew > [report_file cts_skew.rpt]
report_clock_latency > [report_file cts_latency.rpt]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [report_file cts_setup.rpt]
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > [report_file cts_hold.rpt]
run_hook cts_reports
report_design_area

write_stage cts

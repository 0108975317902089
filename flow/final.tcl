source flow/platform.tcl
source flow/corners.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/closure.tcl
read_stage_corners route
read_constraints_built
set_dont_use $dont_use
unset_dont_use $hold_cells
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set rules $platform_dir/rcx_patterns.rules

# REPAIR ON EXTRACTED WIRES
# Repair reroutes what it changes, which on a route left with violations only spends the time limit again.
if {$repair_routed} {
  repair_routed_timing -setup_margin $setup_margin_final -hold_margin $hold_margin -extract_args [list -ext_model_file $rules]
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
# The router's checker writes one entry a violation; its count and the antenna count go to a report that the
# slack check reads, so that a missing count fails there.
set drc_report [report_file final_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations 0
set handle [open $drc_report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*violation type} $line]} {
    incr violations
  }
}
close $handle
set antennas [check_antennas -report_file [report_file final_antenna.rpt]]
set checks [open [report_file final_checks.rpt] w]
puts $checks "router violations $violations"
puts $checks "antenna violations $antennas"
close $checks

# LAYOUT
# The database and DEF are written before extraction, which drops the router's patches.
set layout_dir $::env(BUILD_DIR)/layout
file mkdir $layout_dir
write_stage final
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
write_verilog -include_pwr_gnd $layout_dir/final_pg.v

extract_parasitics -ext_model_file $rules
write_spef $layout_dir/final.spef

# GDS
set gds_cells [lmap vt $vt_tags {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
lappend gds_cells {*}$block_gds
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $gds_cells -allow_empty {fake.*} $layout_dir/final.gds

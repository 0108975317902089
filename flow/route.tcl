source flow/platform.tcl
source flow/corners.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/closure.tcl
read_stage_corners cts
read_constraints_built
set_dont_use $dont_use
unset_dont_use $hold_cells
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# GLOBAL ROUTE
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file [report_file groute_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# REPAIR ON GLOBAL ROUTES
run_hook route_start
repair_design
repair_timing -setup -setup_margin $setup_margin_route
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file [report_file groute_congestion.rpt]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 > [report_file groute_setup.rpt]
write_stage groute

# DETAILED ROUTE
# A route that does not close stops at the level's time limit with its violations left, which the final
# stage counts.
set route_options [list -output_drc [report_file route_drc.rpt] -bottom_routing_layer [lindex [split $routing_layers -] 0] \
  -top_routing_layer [lindex [split $routing_layers -] 1]]
if {$droute_time_limit > 0} {
  lappend route_options -droute_time_limit $droute_time_limit
}
detailed_route {*}$route_options
write_stage route

source flow/platform.tcl
source flow/port_budgets.tcl
source flow/$::env(LEVEL)/settings.tcl
set corner $::env(CORNER)
set stage $::env(STAGE)
read_stage $stage $corner

# FALSE PATHS
# Each false path is recorded as the SDC sets it, so that endpoints that only these leave untimed (the heads of
# the scan chains behind scan_in) can be told apart from endpoints that no constraint reaches.
set false_from {}
set false_to {}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  for {set i 0} {$i < [llength $args]} {incr i} {
    set option [lindex $args $i]
    if {$option in {-from -to}} {
      foreach object [lindex $args [incr i]] {
        lappend ::false_[string range $option 1 end] [get_full_name $object]
      }
    }
  }
  uplevel 1 [list sdc_set_false_path {*}$args]
}

# Before the tree, clocks are ideal and wires estimated from the placement; a routed layout is timed with
# propagated clocks on its extracted wires, and its output budgets are read as sign-off reads them.
source $platform_dir/setRC.tcl
if {$stage in {final eco}} {
  read_spef $::env(BUILD_DIR)/[expr {$stage eq "final" ? "layout" : "eco"}]/final.spef
  set ::clock_tree_built 1
  read_sdc_routed [[lindex [sta::scenes] 0] name] $::env(SDC)
  set_propagated_clock [all_clocks]
} else {
  set ::clock_tree_built 0
  read_sdc $::env(SDC)
  estimate_parasitics -placement
}

# REPORTS
# Setup is read at the slow corner and hold at the fast one, each in a session of its own.
set check [expr {$corner eq "fast" ? "min" : "max"}]
set report [report_file ${stage}_$corner.rpt]
report_worst_slack -$check > $report
report_tns -$check >> $report
report_checks -path_delay $check -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -violators -max_slew -max_capacitance -max_fanout >> $report

# UNCONSTRAINED ENDPOINTS
# The count is written even when it is zero, so that a missing check cannot pass for a clean one. An endpoint
# whose every startpoint a false path names is counted apart.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
set excepted 0
set unloaded 0
foreach line [lrange [split [string trim $listing] "\n"] 1 end] {
  set name [string trim $line]
  set pattern [string map {[ \\[ ] \\]} $name]
  set endpoint [expr {[string first / $name] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
  set starts {}
  set timed_starts {}
  if {$endpoint ne ""} {
    foreach start [get_fanin -to $endpoint -startpoints_only -flat] {
      lappend starts [get_full_name $start]
      if {[get_full_name $start] ni $false_from} {
        lappend timed_starts [get_full_name $start]
      }
    }
  }
  if {$name in $false_to || ([llength $starts] && ![llength $timed_starts])} {
    incr excepted
  } elseif {$endpoint ne "" && [string first / $name] < 0 && [get_property $endpoint direction] eq "input"
            && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $endpoint]]]} {
    # An input port that drives nothing (a reserved bit the logic ignores) ends no path; the timer lists such
    # ports on the extracted layout only.
    incr unloaded
  } else {
    lappend unconstrained $name
  }
}
set out [open $report a]
puts $out "unconstrained endpoints [llength $unconstrained]"
foreach name [lrange $unconstrained 0 19] {
  puts $out "  $name"
}
puts $out "endpoints untimed by false paths $excepted"
puts $out "input ports that drive nothing $unloaded"
close $out

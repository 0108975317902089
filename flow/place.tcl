source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
read_stage scan_stitch slow

# CONSTRAINTS
# The SDC reads its port budgets against ideal clocks until the tree is built.
set ::clock_tree_built 0
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# LONG NETS
# Nets that the first placement left longer than the limit run from register to register across the die (the
# crossbar transport and the request links), and the router's hook gives them the upper layers, so that
# estimates, repairs and routing all take the lower resistance there. Nets on a partition pin are left out:
# their registers stand beside the pin, and the partition closes those layers over itself.
set block [ord::get_db_block]
set long_nets {}
if {$long_net_length > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[lsearch -exact [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] isBlock}] 1] >= 0} continue
    set box [$net getTermBBox]
    if {[um [$box dx]] + [um [$box dy]] > $long_net_length} {
      lappend long_nets [$net getName]
    }
  }
  puts "long nets: [llength $long_nets]"
}

run_hook place_start

# CLOCK ROOT
# A level with a designed clock trunk has its root cells placed where the tree will need them, before the
# placement that the rest follows.
if {[file exists flow/$::env(LEVEL)/clock_trunk.tcl]} {
  source flow/$::env(LEVEL)/closure.tcl
  source flow/$::env(LEVEL)/clock_trunk.tcl
  place_root_cells
  detailed_placement
  foreach cell $root_cells {
    $cell setPlacementStatus FIRM
  }
  puts [format "clock root: %d cells at %.1f %.1f" [llength $root_cells] $root_x $root_y]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_initial_place -density [placement_density $density_margin $density_least]
estimate_parasitics -placement
report_worst_slack -max

# REPAIR DESIGN
# A port that runs straight to a partition pin keeps its plain wire: the partition buffers its own pins, and a
# port buffer could only stand in rows far from the pin.
foreach bterm [$block getBTerms] {
  if {$feedthrough_ports ne "" && [regexp $feedthrough_ports [$bterm getName]]} {
    [$bterm getNet] setDoNotTouch 1
  }
}
buffer_ports
repair_design
detailed_placement
improve_placement
estimate_parasitics -placement
report_worst_slack -max

# REPAIR TIMING
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > [report_file place_setup.rpt]
run_hook place_reports
report_design_area

# THRESHOLD SHARES
set flavors {}
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
set total [tcl::mathop::+ {*}[dict values $flavors]]
set report [open [report_file place_cells.rpt] w]
dict for {flavor count} $flavors {
  puts $report [format "%-3s %7d %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report

write_stage place

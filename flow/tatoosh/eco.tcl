source flow/platform.tcl
source flow/corners.tcl
source flow/port_budgets.tcl
source flow/$::env(LEVEL)/settings.tcl
source flow/$::env(LEVEL)/closure.tcl
source flow/tatoosh/useful_skew.tcl
source flow/tatoosh/hold_trim.tcl
source flow/tatoosh/ring_hold.tcl
source flow/tatoosh/scan_hold.tcl
read_stage_corners final
set_dont_use $dont_use
unset_dont_use $hold_cells
set rules $platform_dir/rcx_patterns.rules
set_extraction_rules_file $rules

# REPAIR ON THE ROUTED LAYOUT
# The hook extracts the routed wires, reads both modes' constraints with the output budgets as sign-off counts
# them, repairs the last misses with the wires of untouched nets left in place, then gives registers that
# still miss setup a later clock (useful_skew.tcl) where their hold and the paths they launch leave room, and
# last takes back hold cells that left more hold than the margin on paths that miss setup (hold_trim.tcl).
set useful_skew_margin 5                ;# ps left to setup and hold beside each skewed register
# Hold cells on the worst path of an endpoint below this setup slack are taken one size down or out
# (hold_trim.tcl) while its hold keeps the margin. On the partition inputs from the transaction-layer ports the
# router's timer read setup 7 to 11 ps better and hold 9 ps worse than sign-off on T14e (its port budgets count
# from a register 10 ps earlier), and its estimate of a trimmed cell's delay was up to 7 ps short.
set trim_setup_target 12                ;# ps
set trim_hold_margin 8                  ;# ps
# Flat timing of T21 read the hub's ring outputs at -8.6 ps of hold at FF, where the top with its partitions as
# views read them at +2 ps or more (ring_hold.tcl).
set ring_output_hold_margin 15          ;# ps
# Sign-off read hold 4.0 and 6.1 ps worse than the router's timer at the worst ends of T22 in func and scan mode
# (S-T22), so the repair aims above that.
set eco_hold_margin 8                   ;# ps
# Last, each scan input under this hold in either mode gets one hold cell (scan_hold.tcl), where its setup keeps
# the least below once the cell is in.
set scan_hold_margin 10                 ;# ps
set scan_hold_setup_least 60            ;# ps
set scan_hold_cell HB1xp67_ASAP7_75t_R
run_hook eco_repair

# PORT BAND SUPPLY
# The port band is fed from the partitions' M7 straps (band_supply.tcl), added here on the routed layout so that
# the placement, the tree and the routes stay as repaired. The signal wires that the new straps cut, found by the
# router's checker, are taken up and routed again.
source flow/tatoosh/band_supply.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers
set band_report [report_file eco_band_drc.rpt]
detailed_route -check_only -output_drc $band_report
set cut_names {}
set handle [open $band_report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $cut_names} {
        lappend cut_names $name
      }
    }
  }
}
close $handle

# A name that the database keeps with a backslash before each bracket is looked up that way too.
set block [ord::get_db_block]
set cut_nets {}
foreach name $cut_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} { error "net $name of the band's check is not in the design" }
  lappend cut_nets $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength $cut_nets]} {
  run_hook band_reroute
}
foreach net $cut_nets {
  if {[$net getWire] eq "NULL"} { error "net [$net getName] has no wires after the port band's rerouting" }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set drc_report [report_file eco_drc.rpt]
detailed_route -check_only -output_drc $drc_report
set violations 0
set handle [open $drc_report]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*violation type} $line]} {
    incr violations
  }
}
close $handle
set antennas [check_antennas -report_file [report_file eco_antenna.rpt]]
set checks [open [report_file eco_checks.rpt] w]
puts $checks "router violations $violations"
puts $checks "antenna violations $antennas"
close $checks

# LAYOUT
set layout_dir $::env(BUILD_DIR)/eco
file mkdir $layout_dir
write_stage eco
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

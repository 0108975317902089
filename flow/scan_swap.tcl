source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
read_stage pdn slow

set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# SWAP
# The kit has no scan twin with a Q output, so DFFHQN becomes SDFH and the chains invert at every stage. The new
# cell takes the old name, nets and placement group, and its enable goes to scan_en until the stitch stage builds
# its tree.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} continue
  set name [$inst getName]
  set scan_master [scan_twin $inst]
  if {$scan_master eq "NULL"} {
    lappend kept "$name $master_name"
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# REPORT
set report [open [report_file scan_swap.rpt] w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
foreach line [lsort $kept] {
  puts $report "  $line"
}
close $report
puts "scan swap: $swapped flops swapped, [llength $kept] kept"

write_stage scan_swap

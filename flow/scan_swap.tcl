source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
read_stage pdn slow

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "no scan_en net"
}

# SWAP
# The kit has no scan twin with a Q output, so DFFHQN becomes SDFH and the chains invert at every stage. The new
# cell takes the old name and nets, and its enable goes to scan_en until the stitch stage builds its tree.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_exclude {
    if {[regexp $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded || ![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    lappend kept "$name $master_name"
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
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

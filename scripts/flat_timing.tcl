source scripts/sta_design.tcl

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}
if {[llength $partitions]} {
  say "timing of $level with its partitions, read flat, $corner corner, $mode mode"
} else {
  say "timing of $level on its own layout[expr {$level eq "tatoosh" ? ", partitions as their views" : ""}], $corner corner, $mode mode"
}
foreach file $inputs { say "  input $file" }

with_output_to_variable annotation { report_parasitic_annotation }
say "  [string trim [lindex [split [string trim $annotation] "\n"] 0]]"

# SLACK
set figures {}
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  dict set figures $check [list $wns $tns $failing]
}
say ""
say [format "%-6s %10s %12s %10s" check WNS TNS failing]
dict for {check values} $figures {
  say [format "%-6s %10.1f %12.1f %10d" $check {*}$values]
}

# WORST PATHS
proc path_rows {ends} {
  foreach end $ends {
    say [format "  %9.1f  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
}
foreach {check side} {setup max hold min} {
  say ""
  say "worst $check paths"
  path_rows [lrange [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] 0 9]
}

# PATHS THROUGH THE PARTITION PINS
if {[llength $partitions]} {
  set boundary {}
  foreach partition $partitions {
    lappend boundary {*}[get_pins -quiet -filter is_hierarchical $partition/*]
  }
  foreach {check side} {setup max hold min} {
    say ""
    say "worst $check paths through a partition pin"
    set ends [lrange [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
      -endpoint_path_count 1 -sort_by_slack] 0 9]
    path_rows $ends
    if {[llength $ends]} {
      with_output_to_variable text { report_checks -through $boundary -path_delay $side -digits 1 -fields {slew cap} }
      foreach line [split [string trimright $text] "\n"] { say $line }
    }
  }
}

set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out

# One line for the comparison table: scope, level, corner, mode, then WNS, TNS and failing endpoints of setup
# and of hold.
set place [expr {[llength $partitions] ? "flat" : $level}]
set out [open $::env(RESULT) w]
set values {}
dict for {check figure} $figures {
  lappend values {*}[format "%.1f %.1f %d" {*}$figure]
}
puts $out [concat $place $corner $mode $values]
close $out

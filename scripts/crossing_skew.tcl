source scripts/sta_design.tcl
source scripts/clock_limits.tcl
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source [input_file CLOCK_LIMITS]
}
if {$level eq "tatoosh" && $scope ne "flat"} {
  error "the top's crossings are measured flat, with the partitions' own trees"
}

# Skew is that of the tree as built, so the SDC's OCV derates are taken off.
unset_timing_derate

set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}
say "crossing skew of $level[expr {[llength $partitions] ? " with its partitions, read flat" : ""}], $corner corner, $mode mode"
foreach file $inputs { say "  input $file" }

# PAIRS
set tree [clock_tree_pins]
set tree_names {}
foreach pin $tree { dict set tree_names [get_full_name $pin] 1 }
lassign [clock_sinks $tree] register_pins sram_pins
lassign [sink_latencies [concat $register_pins $sram_pins]] latencies unclocked
set failures {}
if {![dict size $latencies]} {
  lappend failures "no clocked register found"
}
set divided [lmap clock [all_clocks] { expr {[$clock is_generated] ? [get_name $clock] : [continue]} }]
if {![llength $divided]} {
  lappend failures "no divided clock in the $mode mode"
}
set pairs [crossing_pairs $latencies $tree_names]
if {![llength $pairs]} {
  lappend failures "no crossing pair found"
}

# A pair belongs to the partition copy that holds both registers, to the level, or to the boundary.
set table {}
foreach pair $pairs {
  lassign $pair launch capture launch_clock capture_clock skew
  set place [pin_place $launch]
  if {[pin_place $capture] ne $place} { set place boundary }
  dict lappend table [list $place $launch_clock $capture_clock] $pair
}

say ""
say [format "%-12s %-9s %-9s %7s %11s %6s  %s" place launch capture pairs "worst skew" over "worst pair"]
set over_total 0
foreach key [lsort [dict keys $table]] {
  set found [dict get $table $key]
  set worst [lindex $found 0]
  set over 0
  foreach pair $found {
    if {abs([lindex $pair 4]) > abs([lindex $worst 4])} { set worst $pair }
    if {abs([lindex $pair 4]) > $crossing_skew_limit} { incr over }
  }
  incr over_total $over
  say [format "%-12s %-9s %-9s %7d %11.1f %6d  %s -> %s" {*}$key [llength $found] [lindex $worst 4] $over \
    [lindex $worst 0] [lindex $worst 1]]
}
if {$over_total} {
  lappend failures "$over_total pairs over $crossing_skew_limit ps"
}

# Worst pairs over all places.
say ""
say "worst pairs (skew is the capture latency less the launch latency, ps)"
foreach pair [lrange [lsort -real -decreasing -command {apply {{a b} {
  expr {abs([lindex $a 4]) < abs([lindex $b 4]) ? -1 : abs([lindex $a 4]) > abs([lindex $b 4])}
}}} $pairs] 0 9] {
  lassign $pair launch capture launch_clock capture_clock skew
  say [format "  %7.1f  %s (%s) -> %s (%s)" $skew $launch $launch_clock $capture $capture_clock]
}

say ""
if {[llength $failures]} {
  foreach failure $failures { say "FAIL crossing: $failure" }
} else {
  say "PASS crossing: [llength $pairs] pairs within $crossing_skew_limit ps"
}
say "crossing_skew $level $corner $mode: [expr {[llength $failures] ? "failed" : "passed"}]"
set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
exit [expr {[llength $failures] ? 1 : 0}]

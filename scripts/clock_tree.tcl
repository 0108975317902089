source scripts/sta_design.tcl
source scripts/clock_limits.tcl
if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source [input_file CLOCK_LIMITS]
}
if {$level eq "tatoosh" && $scope ne "flat"} {
  error "the top's tree is measured flat, with the partitions' own trees"
}

# The limits are on the tree as built, so the SDC's OCV derates are taken off here. The flat timing keeps them.
unset_timing_derate

set lines {}
set failures 0
proc say {text} {
  lappend ::lines $text
  puts $text
}
proc verdict {ok text} {
  if {$ok} {
    lappend ::verdicts "PASS $text"
  } else {
    lappend ::verdicts "FAIL $text"
    incr ::failures
  }
}
set verdicts {}

say "clock tree of $level[expr {[llength $partitions] ? " with its partitions, read flat" : ""}], $corner corner, $mode mode"
foreach file $inputs { say "  input $file" }

# TREE AND SINKS
set tree [clock_tree_pins]
set tree_names {}
foreach pin $tree { dict set tree_names [get_full_name $pin] 1 }
lassign [clock_sinks $tree] register_pins sram_pins
say "tree pins [llength $tree], register clock pins [llength $register_pins], SRAM clock pins [llength $sram_pins]"
verdict [expr {[llength $tree] > 0}] "tree: [llength $tree] pins reached from the clock ports"
verdict [expr {[llength $register_pins] > 0 && [llength $sram_pins] > 0}] \
  "sinks: [llength $register_pins] registers and [llength $sram_pins] SRAM clock pins"

# Clock nets must carry the layout's parasitics; an estimate would pass for a measurement.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[dict exists $tree_names $name]} { lappend bare $name }
}
verdict [expr {![llength $bare]}] "parasitics: [llength $bare] clock nets without them[expr {[llength $bare] ? ", such as [lindex $bare 0]" : ""}]"

# LATENCIES
lassign [sink_latencies [concat $register_pins $sram_pins]] latencies unclocked
set sram_names {}
foreach pin $sram_pins { dict set sram_names [get_full_name $pin] 1 }
verdict [expr {![llength $unclocked]}] \
  "clocked sinks: [llength $unclocked] without a clock[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}]"
verdict [expr {![dict size $ideal_pins]}] "propagated: [dict size $ideal_pins] sinks with an ideal clock"

# Sinks by clock and by place, {name early late} each.
set groups {}
dict for {name clocks} $latencies {
  foreach found $clocks {
    lassign $found clock early late
    dict lappend groups [list $clock [pin_place $name]] [list $name $early $late]
    if {[llength $partitions]} { dict lappend groups [list $clock all] [list $name $early $late] }
  }
}
set clocks [lsort -unique [lmap key [dict keys $groups] { lindex $key 0 }]]

# INSERTION AND SKEW
say ""
say [format "%-10s %-10s %7s %5s %9s %9s %6s %6s %7s %6s %6s" \
  clock place sinks SRAM earliest latest limit over skew limit over]
foreach key [lsort [dict keys $groups]] {
  lassign $key clock place
  set sinks [dict get $groups $key]
  set insertion_limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
  set srams 0
  set earliest Inf
  set latest -Inf
  foreach sink $sinks {
    lassign $sink name early late
    if {[dict exists $sram_names $name]} { incr srams }
    set earliest [expr {min($earliest, $early)}]
    set latest [expr {max($latest, $late)}]
  }
  set skew [expr {$latest - $earliest}]
  if {$place eq "all"} {
    set skew_limit $domain_skew_limit
  } elseif {$place in $partitions || $level eq "tatoosh_port"} {
    set skew_limit $partition_skew_limit
  } else {
    set skew_limit ""
  }
  set insertion_over 0
  set skew_over 0
  foreach sink $sinks {
    set late [lindex $sink 2]
    if {$insertion_limit ne "" && $late > $insertion_limit} { incr insertion_over }
    if {$skew_limit ne "" && $late > $earliest + $skew_limit} { incr skew_over }
  }
  say [format "%-10s %-10s %7d %5d %9.1f %9.1f %6s %6s %7.1f %6s %6s" $clock $place [llength $sinks] $srams \
    $earliest $latest [expr {$insertion_limit eq "" ? "-" : $insertion_limit}] \
    [expr {$insertion_limit eq "" ? "-" : $insertion_over}] $skew \
    [expr {$skew_limit eq "" ? "-" : $skew_limit}] [expr {$skew_limit eq "" ? "-" : $skew_over}]]
  if {$insertion_limit ne "" && ($place eq "all" || ![llength $partitions])} {
    verdict [expr {$latest <= $insertion_limit}] \
      [format "insertion %s: latest %.1f ps, limit %s ps, %d sinks over" $clock $latest $insertion_limit $insertion_over]
  }
  if {$skew_limit ne ""} {
    verdict [expr {$skew <= $skew_limit}] \
      [format "skew %s %s: %.1f ps, limit %s ps, %d sinks over" $clock $place $skew $skew_limit $skew_over]
  }
}

# Latest and earliest sinks of each clock.
foreach clock $clocks {
  set sinks {}
  dict for {key found} $groups {
    if {[lindex $key 0] eq $clock && [lindex $key 1] ne "all"} { lappend sinks {*}$found }
  }
  say ""
  say "latest sinks of $clock"
  foreach sink [lrange [lsort -real -decreasing -index 2 $sinks] 0 4] {
    say [format "  %9.1f  %s" [lindex $sink 2] [lindex $sink 0]]
  }
  say "earliest sinks of $clock"
  foreach sink [lrange [lsort -real -increasing -index 1 $sinks] 0 4] {
    say [format "  %9.1f  %s" [lindex $sink 1] [lindex $sink 0]]
  }
}

# CROSSINGS
set divided [lmap clock [all_clocks] { expr {[$clock is_generated] ? [get_name $clock] : [continue]} }]
say ""
if {[llength $divided]} {
  set pairs [crossing_pairs $latencies $tree_names]
  set by_clocks {}
  foreach pair $pairs {
    dict lappend by_clocks "[lindex $pair 2] [lindex $pair 3]" $pair
  }
  say [format "%-10s %-10s %7s %11s %6s" launch capture pairs "worst skew" over]
  dict for {clocks found} $by_clocks {
    set worst [lindex [lsort -real -decreasing -command {apply {{a b} {
      expr {abs([lindex $a 4]) < abs([lindex $b 4]) ? -1 : abs([lindex $a 4]) > abs([lindex $b 4])}
    }}} $found] 0]
    set over [llength [lmap pair $found { expr {abs([lindex $pair 4]) > $crossing_skew_limit ? 1 : [continue]} }]]
    say [format "%-10s %-10s %7d %11.1f %6d  %s -> %s" {*}$clocks [llength $found] [lindex $worst 4] $over \
      [lindex $worst 0] [lindex $worst 1]]
    verdict [expr {!$over}] [format "crossing %s to %s: %d pairs, worst %.1f ps, limit %s ps, %d over" \
      {*}$clocks [llength $found] [lindex $worst 4] $crossing_skew_limit $over]
  }
  verdict [expr {[llength $pairs] > 0}] "crossing pairs: [llength $pairs] found"
} else {
  say "crossings: no divided clock in this mode"
}

# SLEW
set slews {}
foreach pin $tree {
  lappend slews [list [get_full_name $pin] [get_property $pin slew_max]]
}
set slews [lsort -real -decreasing -index 1 $slews]
say ""
if {[dict size $clock_slew_limits]} {
  set slew_limit [tcl::mathfunc::min {*}[dict values $clock_slew_limits]]
  set over [llength [lmap slew $slews { expr {[lindex $slew 1] > $slew_limit ? 1 : [continue]} }]]
  say [format "slew: %d tree pins, worst %.1f ps, clock-path limit %s ps, %d over" [llength $slews] \
    [lindex $slews 0 1] $slew_limit $over]
  verdict [expr {!$over}] [format "slew: worst %.1f ps, limit %s ps, %d pins over" [lindex $slews 0 1] $slew_limit $over]
} else {
  say [format "slew: %d tree pins, worst %.1f ps; the SDC sets no clock-path limit, so none is checked" \
    [llength $slews] [lindex $slews 0 1]]
}
foreach slew [lrange $slews 0 4] {
  say [format "  %9.1f  %s" [lindex $slew 1] [lindex $slew 0]]
}

# VERDICT
say ""
foreach line $verdicts { say $line }
say [expr {$failures ? "clock_tree $level $corner $mode: $failures failed" : "clock_tree $level $corner $mode: all passed"}]
set out [open $::env(REPORT) w]
puts $out [join $lines "\n"]
close $out
exit [expr {$failures ? 1 : 0}]

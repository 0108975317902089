# CLOCK GATE COPIES
# A clock gate whose registers the placement has spread widely (the lane slots of the gearbox span most of the
# die's width) would need a deep tree behind it, and the tree builder then delays every other register to match.
# Such a gate gets copies, one for each group of its registers, split at the median along the longer side until
# a group spans no more than the limit. Each copy takes the same clock, enable and test enable and stands at the
# middle of its group. The copies are logically the gate itself.

proc sink_span {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc split_sinks {items limit} {
  lassign [sink_span $items] dx dy
  if {$dx + $dy <= $limit || [llength $items] < 2} {
    return [list $items]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc copy_clock_gates {span_limit} {
  if {$span_limit <= 0} {
    return
  }
  set block [ord::get_db_block]
  set gates 0
  set copies 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    if {$output eq "NULL"} continue
    set items {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend items [list $iterm [um $x] [um $y]]
    }
    if {[llength $items] < 2} continue
    set groups [split_sinks $items $span_limit]
    if {[llength $groups] < 2} continue
    incr gates

    set index 0
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $master [$inst getName]_copy$index]
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block [$output getName]_copy$index]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        foreach item $group {
          [lindex $item 0] disconnect
          [lindex $item 0] connect $net
        }
        incr copies
      }
      $gate setLocation [dbu $x] [dbu $y]
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  puts "clock gate copies: $copies added to $gates gates that spanned over $span_limit um"
}

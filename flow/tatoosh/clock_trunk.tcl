# CLOCK TRUNK
# clk_core enters between u_port1 and u_port2 and runs up that channel, which has no rows, to a buffer at its
# head. That buffer drives the root muxes and the divider, which stand in the transport band just above it. The partitions' clock pins (the middle
# of their top edges) hang on a trunk of their own from the root, so that they see the clock as early as the
# wires allow: their own trees take about 290 ps at SS, and the top's registers are balanced to that. The tree
# builder works from the root for every other sink, gated branches, SRAMs and the divided clocks included.
#
# A spine with an H-tree of 32 fixed taps was tried first (run C1): the tree builder does not balance the
# branches behind clock gates below fixed taps, and the top's clk_core registers spread from 600 to 1,100 ps at
# SS; with the gates copied by location they still spread from 600 to 900 ps.

set db [ord::get_db]
set block [ord::get_db_block]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setPlacementStatus PLACED
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
}

proc trunk_buffer {name x y input} {
  set master [[ord::get_db] findMaster $::trunk_buffer]
  if {$master eq "NULL"} {
    error "no trunk buffer $::trunk_buffer"
  }
  set buffer [odb::dbInst_create $::block $master $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  lappend ::trunk_cells $buffer
  return $output
}

# The root: above the middle of the channel between u_port1 and u_port2, over the link slice and request queue
# regions, which close the band's lower part to other cells (placed inside it, the root cells were legalized far
# away, behind long wires).
proc root_location {} {
  set ::partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$::block getInsts] {if {[[$inst getMaster] getName] ne "tatoosh_port"} continue; set inst}]]
  if {[llength $::partitions] != 4} {
    error "expected four partitions, found [llength $::partitions]"
  }
  set ::partition_top [tcl::mathfunc::max {*}[lmap inst $::partitions {um [[$inst getBBox] yMax]}]]
  set channel_x [expr {([um [[[lindex $::partitions 1] getBBox] xMax]] + [um [[[lindex $::partitions 2] getBBox] xMin]]) / 2}]
  set ::root_x $channel_x
  set ::root_y [expr {$::partition_top + $::port_region_height + $::queue_region_height + $::root_height}]
}

# The root muxes, the divider and the strobe registers stand at the root from the first placement on, so that
# placement and its repairs see their wires as they will be. Placed freely and moved there only with the tree,
# they left the repair buffers of their old wires behind: a chain of 16 buffers from the last strobe register
# to the divider's gate (run T6).
proc place_root_cells {} {
  root_location
  set ::root_cells {}
  foreach inst [$::block getInsts] {
    if {[string match u_clk_ctrl.* [$inst getName]]} {
      lappend ::root_cells $inst
      place_at $inst $::root_x [expr {$::root_y + $::root_cell_offset}]
    }
  }
  if {![llength $::root_cells]} {
    error "no cell of u_clk_ctrl"
  }
}

# Before the tree: root cells in place, the pin buffer, and the partition pins off the root net.
proc trunk_before_tree {} {
  set ::trunk_cells {}
  place_root_cells
  set partition_top $::partition_top

  # ROOT
  set mux [$::block findInst u_clk_ctrl.u_core_mux.u_mux]
  if {$mux eq "NULL"} {
    error "no root mux u_clk_ctrl.u_core_mux.u_mux"
  }
  set ::root_net [[$mux findITerm Y] getNet]

  # CHANNEL HEAD BUFFER
  set port [$::block findBTerm clk_core]
  set port_net [$port getNet]
  set loads [lmap iterm [$port_net getITerms] {if {![$iterm isInputSignal]} continue; set iterm}]
  set pin_net [trunk_buffer clk_trunk_pin $::root_x [expr {$partition_top + $::pin_buffer_height}] $port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $pin_net
  }
  # The tree builder would buffer the channel wire again in front of the head buffer.
  $port_net setDoNotTouch 1

  # The partition pins leave the root net until the tree is built.
  foreach partition $::partitions {
    [$partition findITerm clk_core] disconnect
  }

  # The divider's registers and gates stay off the tree and are clocked from the root, so that the divider's
  # enable reaches its gates within the cycle; so is the last strobe register, which feeds only the divider. The
  # first strobe register stays on the tree, where the strobe input is timed. The second, which feeds the
  # partitions and the last, hangs on the partitions' trunk, which the clock reaches about halfway from the
  # root to the leaves: each hop from a later clock to an earlier one loses only a part of the root-to-leaf
  # skew, and the partitions' own strobe registers, at their leaves, are clocked after it. With the last
  # register on that trunk, its hop into the divider missed setup by 275 ps (run T6).
  set ::root_sinks {}
  set ::trunk_sinks {}
  foreach iterm [$::root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set name [[$iterm getInst] getName]
    if {[string match u_clk_ctrl.u_div.* $name] || [string match u_clk_ctrl.u_strobe_match.* $name]} {
      lappend ::root_sinks $iterm
    } elseif {[string match u_clk_ctrl.u_strobe_part.* $name]} {
      lappend ::trunk_sinks $iterm
    } else {
      continue
    }
    $iterm disconnect
  }
  if {![llength $::trunk_sinks]} {
    error "no clock pin of u_clk_ctrl.u_strobe_part on the root net"
  }

  # Placement repair may have sized the root muxes down; they get the strong low-threshold cell and keep it.
  set mux_master [[ord::get_db] findMaster $::root_mux_cell]
  foreach mux {core fab ring} {
    set inst [$::block findInst u_clk_ctrl.u_${mux}_mux.u_mux]
    $inst swapMaster $mux_master
    $inst setDoNotTouch 1
  }
}

# After the tree: the root cells' local net, and the partition trunk, one buffer at the root and one between each
# pair of partition pins.
proc trunk_after_tree {} {
  set local_net [trunk_buffer clk_trunk_local $::root_x [expr {$::root_y + $::root_cell_offset}] $::root_net]
  foreach iterm $::root_sinks {
    $iterm connect $local_net
  }
  set trunk_net [trunk_buffer clk_trunk_root $::root_x $::root_y $::root_net]
  foreach {first second} $::partitions side {left right} {
    lassign [iterm_center [$first findITerm clk_core]] x0 y0
    lassign [iterm_center [$second findITerm clk_core]] x1 y1
    set net [trunk_buffer clk_trunk_port_$side [expr {($x0 + $x1) / 2}] $::root_y $trunk_net]
    foreach partition [list $first $second] {
      [$partition findITerm clk_core] connect $net
    }
    if {$side eq "left"} {
      foreach iterm $::trunk_sinks {
        $iterm connect $net
      }
    }
  }
  puts [format "clock trunk: root %.1f %.1f, %d trunk buffers, %d root cell clock pins, %d on the partition trunk" \
    $::root_x $::root_y [llength $::trunk_cells] [llength $::root_sinks] [llength $::trunk_sinks]]
}

# CLOCK BALANCE
# The divided clocks start at the divider beside the root, behind its gate, buffer and mux, and their trees are
# smaller than clk_core's, so the three trees end apart. Buffers in front of the earlier-ending trees' roots take
# up the difference of the mean late arrivals at the registers, one buffer delay at a time: clk_core's are in
# front of its tree and of the partition trunk together, each divided clock's behind its root mux.
proc mean_register_arrival {clock {property arrival_max_rise}} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin $property]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {!$count} {
    error "no register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

proc insert_delay {pins count name} {
  for {set step 0} {$step < $count} {incr step} {
    set buffer [insert_buffer -load_pins $pins -buffer_cell $::balance_buffer -buffer_name $name -net_name ${name}_net]
    set_dont_touch $buffer
  }
}

proc balance_clocks {} {
  estimate_parasitics -placement
  set means {}
  foreach clock {clk_core clk_fab clk_ring} {
    dict set means $clock [mean_register_arrival $clock]
  }
  # A divided clock may be asked to end a little after clk_core (balance_offsets): most crossings run from the
  # gearbox's clk_fab registers into clk_core ones, whose hold gains what their setup can spare.
  # The target follows clk_core and clk_fab, which meet at thousands of gearbox registers; clk_ring, with a few
  # crossings, is only brought up to it when it ends earlier, and never delays the others.
  set target 0.0
  foreach clock {clk_core clk_fab} {
    set offset [expr {[dict exists $::balance_offsets $clock] ? [dict get $::balance_offsets $clock] : 0.0}]
    set target [expr {max($target, [dict get $means $clock] - $offset)}]
  }

  # clk_core: every load of the root net but the divider's local buffer and the partitions' trunk, which is
  # balanced on its own below.
  set core_pins {}
  foreach iterm [$::root_net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in {clk_trunk_local clk_trunk_root}} continue
    lappend core_pins [get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
  }
  set count [expr {max(0, int(round(($target - [dict get $means clk_core]) / $::balance_buffer_delay)))}]
  insert_delay $core_pins $count clk_balance_core
  puts [format "clock balance: clk_core mean %.1f ps, target %.1f ps, %d buffers" [dict get $means clk_core] $target $count]

  foreach {clock mux} {clk_fab u_clk_ctrl.u_fab_mux.u_mux clk_ring u_clk_ctrl.u_ring_mux.u_mux} {
    set net [[[$::block findInst $mux] findITerm Y] getNet]
    set pins [lmap iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      get_pins [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }]
    set offset [expr {[dict exists $::balance_offsets $clock] ? [dict get $::balance_offsets $clock] : 0.0}]
    set count [expr {max(0, int(round(($target + $offset - [dict get $means $clock]) / $::balance_buffer_delay)))}]
    insert_delay $pins $count clk_balance_[string range $clock 4 end]
    puts [format "clock balance: %s mean %.1f ps, target %.1f ps, %d buffers" $clock [dict get $means $clock] $target $count]
  }

  # The partitions: the trunk takes a fixed number of buffers at its root. The transaction-layer ports pass
  # straight through the top at the top's mean arrival, so the partitions' pins have a window at FF: no later
  # than the top's mean less the hold that the partition's view asks at its inputs (159 ps), no earlier than
  # the mean less its least clock-to-output (237 ps); at SS the partitions' outputs to the top's registers
  # bound them from above as well. The trunk's wires shrink less than the tree's cells from SS to FF, and the
  # placement estimate reads the trunk 58 ps later at FF than extraction does, so the count comes from the
  # routed layouts: none missed the outputs' hold by 52 ps (run T7), six and seven counted on the estimates
  # missed setup at SS and the inputs' hold at FF (runs T9, T11).
  insert_delay [get_pins clk_trunk_root/A] $::trunk_balance_buffers clk_balance_trunk
  puts [format "clock balance: %d trunk buffers" $::trunk_balance_buffers]

  # Scan mode: clk_scan reaches the divided roots straight, without the divider that clk_core passes in func
  # mode, and clocked their registers 87 ps earlier against clk_core's than func mode does at FF (S-T13), so the
  # gearbox's crossings missed hold in scan mode. Buffers ahead of those muxes' scan inputs take up the
  # divider's delay, measured as the func clock's arrival at each mux against clk_core's at the core mux.
  estimate_parasitics -placement
  set core_mux u_clk_ctrl.u_core_mux.u_mux
  set core_func [get_property [get_pins $core_mux/A1] arrival_max_rise]
  set core_scan [get_property [get_pins $core_mux/B1] arrival_max_rise]
  foreach {clock mux} {clk_fab u_clk_ctrl.u_fab_mux.u_mux clk_ring u_clk_ctrl.u_ring_mux.u_mux} {
    set divider [expr {[get_property [get_pins $mux/A1] arrival_max_rise] - $core_func}]
    set scan [expr {[get_property [get_pins $mux/B1] arrival_max_rise] - $core_scan}]
    set count [expr {max(0, int(round(($divider - $scan) / $::balance_buffer_delay)))}]
    set inst [$::block findInst $mux]
    $inst setDoNotTouch 0
    insert_delay [get_pins $mux/B1] $count clk_balance_scan_[string range $clock 4 end]
    $inst setDoNotTouch 1
    puts [format "clock balance: %s divider %.1f ps, clk_scan %.1f ps, %d scan buffers" $clock $divider $scan $count]
  }

  estimate_parasitics -placement
  foreach clock {clk_core clk_fab clk_ring} {
    puts [format "mean register clock arrival after balance: %s %.1f ps" $clock [mean_register_arrival $clock]]
  }
  set pin_sum 0.0
  foreach partition $::partitions {
    set pin_sum [expr {$pin_sum + [get_property [get_pins [$partition getName]/clk_core] arrival_max_rise]}]
  }
  puts [format "partition clock pins after balance: %.1f ps" [expr {$pin_sum / [llength $::partitions]}]]
}

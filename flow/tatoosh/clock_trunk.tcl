# CLOCK TRUNK
# clk_core enters between u_port1 and u_port2 and rises in that channel to the root muxes and divider, which stand
# in the transport band just above it. From the root buffer a short horizontal trunk feeds the partitions' clock
# pins (the middle of their top edges), and a spine rises to the middle of the logic above the partitions, where
# an H-tree of equal arms reaches 32 taps in eight columns and four rows. The tree builder then works below each
# tap, so that every top register sees the same trunk delay.

set db [ord::get_db]
set block [ord::get_db_block]
set trunk_master [$db findMaster $trunk_buffer]
if {$trunk_master eq "NULL"} {
  error "no trunk buffer $trunk_buffer"
}

# OUTLINE
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set partitions {}
set partition_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tatoosh_port"} {
    lappend partitions $inst
    set partition_top [expr {max($partition_top, [um [[$inst getBBox] yMax]])}]
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set channel_x [expr {([um [[[lindex $partitions 1] getBBox] xMax]] + [um [[[lindex $partitions 2] getBBox] xMin]]) / 2}]
set root_x $channel_x
set root_y [expr {$partition_top + $root_height}]

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2}]] [dbu [expr {$y - [um [$master getHeight]] / 2}]]
  $inst setPlacementStatus PLACED
}

proc new_buffer {name x y input} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block ${name}_out]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  lappend ::trunk_cells $buffer
  return $output
}

# ROOT
# The root muxes, the divider and the strobe registers move to the root, so that the divided clocks start where
# the core trunk does.
set mux [$block findInst u_clk_ctrl.u_core_mux.u_mux]
if {$mux eq "NULL"} {
  error "no root mux u_clk_ctrl.u_core_mux.u_mux"
}
set root_net [[$mux findITerm Y] getNet]
set root_cells {}
foreach inst [$block getInsts] {
  if {[string match u_clk_ctrl.* [$inst getName]]} {
    lappend root_cells $inst
    place_at $inst $root_x [expr {$root_y + $root_cell_offset}]
  }
}

# The sinks of the root net other than the root cells are taken off it, and the trunk's root buffer joins it.
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[lsearch -exact $root_cells [$iterm getInst]] >= 0} continue
  lappend sinks $iterm
}
foreach iterm $sinks {
  $iterm disconnect
}
set trunk_cells {}
set trunk_net [new_buffer clk_trunk_root $root_x $root_y $root_net]

# PARTITION TRUNK
# One buffer between each pair of partition pins feeds the two.
set port_nets {}
foreach {first second} $partitions side {left right} {
  lassign [iterm_center [$first findITerm clk_core]] x0 y0
  lassign [iterm_center [$second findITerm clk_core]] x1 y1
  set net [new_buffer clk_trunk_port_$side [expr {($x0 + $x1) / 2}] [expr {$root_y + $root_cell_offset / 2}] $trunk_net]
  lappend port_nets $net
  foreach partition [list $first $second] {
    set iterm [$partition findITerm clk_core]
    set index [lsearch -exact $sinks $iterm]
    if {$index < 0} {
      error "[$partition getName]/clk_core is not on the root net"
    }
    set sinks [lreplace $sinks $index $index]
    $iterm connect $net
  }
}

# SPINE
# Buffers at even steps from the root to the middle of the logic above the partitions.
set h_left $core_left
set h_right $core_right
set h_bottom [expr {$partition_top + $root_height}]
set h_top $core_top
set center_x [expr {($h_left + $h_right) / 2}]
set center_y [expr {($h_bottom + $h_top) / 2}]
set net $trunk_net
for {set step 1} {$step <= $spine_buffers} {incr step} {
  set y [expr {$root_y + ($center_y - $root_y) * $step / $spine_buffers}]
  set x [expr {$root_x + ($center_x - $root_x) * $step / $spine_buffers}]
  set net [new_buffer clk_trunk_spine_$step $x $y $net]
}

# H-TREE
# Five levels split the area in turn across and up, each arm half as long as the one before along its axis.
set nodes [list [list $net $center_x $center_y [expr {$h_right - $h_left}] [expr {$h_top - $h_bottom}]]]
set level 0
foreach axis {x y x y x} {
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node parent x y width height
    foreach sign {-1 1} {
      if {$axis eq "x"} {
        set child_x [expr {$x + $sign * $width / 4}]
        set child_y $y
        set child [list $child_x $child_y [expr {$width / 2}] $height]
      } else {
        set child_x $x
        set child_y [expr {$y + $sign * $height / 4}]
        set child [list $child_x $child_y $width [expr {$height / 2}]]
      }
      set child_net [new_buffer clk_trunk_h${level}_$index $child_x $child_y $parent]
      lappend next [list $child_net {*}$child]
      incr index
    }
  }
  set nodes $next
  incr level
}

# TAPS
# Each remaining sink joins the nearest tap; the tree builder buffers each tap net.
set tap_nets {}
foreach node $nodes {
  lappend tap_nets [lindex $node 0]
}
foreach iterm $sinks {
  lassign [iterm_center $iterm] x y
  set best ""
  set best_distance 1e30
  foreach node $nodes {
    lassign $node net tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
}

# NETS BELOW THE TAPS
# With a list of nets, the tree builder buffers only those, so the nets behind clock gates and the divided roots
# are listed too.
set tree_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] || [regexp {^u_clk_ctrl\.u_(fab|ring)_mux\.u_mux$} $name]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
        lappend tree_nets [$net getName]
      }
    }
  }
}
set tree_nets [lsort -unique $tree_nets]

puts [format "clock trunk: root %.1f %.1f, H-tree centre %.1f %.1f, %d trunk buffers, %d taps, %d sinks, %d nets below the taps" \
  $root_x $root_y $center_x $center_y [llength $trunk_cells] [llength $tap_nets] [llength $sinks] [llength $tree_nets]]

# PIN GROUPS
# The top edge runs, left to right: the ring link, resets and scan towards the ring hub, the shared buffer and
# request data of clusters 0 and 1, the headers and handshakes with clk_core in the middle, then the data of
# clusters 2 and 3. Cluster k carries bits [128k +: 128] of xb_data, and tx_data follows the same byte order.
set top_groups {ring cluster0 cluster1 center cluster2 cluster3}
foreach group [concat $top_groups bottom] {
  set group_pins($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk_core"} continue
  if {[regexp {^tl_} $name]} {
    set group bottom
  } elseif {[regexp {^(ring_|rst_|scan_|div_sync$)} $name]} {
    set group ring
  } elseif {[regexp {^(xb|tx)_data\[([0-9]+)\]$} $name -> bus bit]} {
    set group cluster[expr {$bit / 128}]
  } elseif {[regexp {^(cpl_|xb_|tx_)} $name]} {
    set group center
  } else {
    error "pin $name belongs to no pin group"
  }
  lappend group_pins($group) $name
}

# TOP EDGE
set edge_start $pin_corner_keepout
set edge_length [expr {$die_width - 2 * $pin_corner_keepout}]
set top_pin_count 0
foreach group $top_groups {
  incr top_pin_count [llength $group_pins($group)]
}
set x $edge_start
foreach group $top_groups {
  set span [expr {$edge_length * [llength $group_pins($group)] / $top_pin_count}]
  set_io_pin_constraint -pin_names $group_pins($group) -region [format "top:%.3f-%.3f" $x [expr {$x + $span}]]
  set x [expr {$x + $span}]
}
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2}] $die_height] -force_to_die_boundary

# BOTTOM EDGE
set_io_pin_constraint -pin_names $group_pins(bottom) -region bottom:*

place_pins -ver_layers $pin_layers_vertical -hor_layers $pin_layers_horizontal \
  -corner_avoidance $pin_corner_keepout

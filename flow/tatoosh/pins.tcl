# TRANSACTION LAYER PINS
# Each tl<n>_* pin stands straight under the pin of u_port<n> that it feeds, on the same layer and track, so that
# the connection runs straight up through the port band.
set fixed_pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^tl([0-3])_(.*)$} [$bterm getName] -> index pin]} continue
  set partition [$block findInst u_port$index]
  set mterm [$partition_master findMTerm tl_$pin]
  if {$mterm eq "NULL"} {
    error "u_port$index has no pin tl_$pin"
  }
  set mpin [lindex [$mterm getMPins] 0]
  set shape [lindex [$mpin getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set x [expr {[um [lindex [$partition getLocation] 0]] + [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] -force_to_die_boundary
  incr fixed_pins
}
puts "transaction layer pins placed under the partitions: $fixed_pins"

# CLOCK AND STROBE PINS
# clk_core, clk_scan and div_sync enter in the channel between u_port1 and u_port2, where the clock trunk rises.
# clk_scan reaches the same root muxes as clk_core: from the left edge it ran through 430 ps of buffers at FF
# that no other path shares, and the derates on them took 45 ps from the hold of every port in scan mode (S-T13).
set channel_x [expr {$core_margin + 2 * $partition_pitch - $channel / 2}]
place_pin -pin_name clk_core -layer M5 -location [list $channel_x 0] -force_to_die_boundary
place_pin -pin_name div_sync -layer M5 -location [list [expr {$channel_x + 0.48}] 0] -force_to_die_boundary
place_pin -pin_name clk_scan -layer M5 -location [list [expr {$channel_x - 0.48}] 0] -force_to_die_boundary

# FABRIC PINS
# Byte b of a fabric line belongs to cluster (b mod 64) / 16, and byte b of a transmit lane to cluster b / 16,
# so the bytes of cluster k lie above cluster k. The headers, valids and credits take the middle of the edge.
foreach group {cluster0 cluster1 headers cluster2 cluster3 left} {
  set group_pins($group) {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [regexp {^(tl[0-3]_|clk_core$|clk_scan$|div_sync$)} $name]} continue
  if {[regexp {^fab_rx_data\[([0-9]+)\]$} $name -> bit]} {
    set group cluster[expr {($bit % 1024) / 8 % 64 / 16}]
  } elseif {[regexp {^fab_tx_data\[([0-9]+)\]$} $name -> bit]} {
    set group cluster[expr {($bit % 512) / 8 / 16}]
  } elseif {[regexp {^fab_} $name]} {
    set group headers
  } elseif {[regexp {^(ring_|rst_|scan_)} $name]} {
    set group left
  } else {
    error "pin $name belongs to no pin group"
  }
  lappend group_pins($group) $name
}
set middle [expr {$die_width / 2}]
set header_start [expr {$middle - $header_span / 2}]
set header_end [expr {$middle + $header_span / 2}]
set cluster_edges [list $pin_corner_keepout \
  [expr {$core_margin + $partition_pitch - $channel / 2}] $header_start \
  $header_end [expr {$core_margin + 3 * $partition_pitch - $channel / 2}] [expr {$die_width - $pin_corner_keepout}]]
foreach group {cluster0 cluster1 headers cluster2 cluster3} start [lrange $cluster_edges 0 end-1] end [lrange $cluster_edges 1 end] {
  set_io_pin_constraint -pin_names $group_pins($group) -region [format "top:%.3f-%.3f" $start $end]
}

# RING, RESET AND SCAN PINS
set_io_pin_constraint -pin_names $group_pins(left) -region left:*

place_pins -ver_layers $pin_layers_top -hor_layers $pin_layers_left -corner_avoidance $pin_corner_keepout

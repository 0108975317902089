# PORT BAND SUPPLY
# The port band under the partitions is a strip of rows 6.48 um tall whose own grid is short M5 stubs, one M6 pair
# along the die and M7 stubs that stop under the partitions' edge, with no feed point of their own. Its supply then
# joined the grid only in the channels between the partitions, 200 um from the far ends of the strip, and the drop
# check read 10.8% on VDD and 13.9% on VSS there (layout T14f). Each M7 strap that the grid lays over a partition is
# fed where the chip's M8 straps cross it, 2.16 um (VDD) and 23.76 um (VSS) above the partition's edge. This step
# runs each of those straps down through the port band to its M6 pair, with the same via as the grid's own M6 to M7
# connections, so that the band is fed every 21.6 um along its length.
#
# Sourced by the ECO stage on the routed layout, with the settings of the top loaded.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set band_bottom [dbu $core_margin]
set band_top [dbu [expr {$core_margin + $port_band}]]

# The grid's M6 to M7 via of each supply: the one on an M7 strap 0.544 um wide over an M6 strap 0.288 um tall.
proc band_via {net} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
      set via [$box getBlockVia]
      set layers {}
      foreach via_box [$via getBoxes] {
        set layer [$via_box getTechLayer]
        if {$layer ne "NULL"} { lappend layers [$layer getName] }
      }
      if {"M6" ni $layers || "M7" ni $layers} continue
      if {[$box getDX] == [dbu 0.544] && [$box getDY] == [dbu 0.288]} {
        lassign [$box getViaXY] vx vy
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        return [list $via [expr {$vx - $cx}] [expr {$vy - $cy}]]
      }
    }
  }
  error "no M6 to M7 via of [$net getName] to copy"
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tatoosh_port"} { lappend partitions $inst }
}
if {[llength $partitions] != 4} { error "expected 4 partitions, found [llength $partitions]" }

# The band's own M7 stubs of both supplies. An extension must keep the grid's strap spacing from every one of them,
# unless it lies exactly on a stub of its own supply: at the die's right edge a partition's last pair would cross
# the band's last stubs of the other supply.
set clearance [dbu 0.256]
set band_stubs {}
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7 && [$box yMin] < $band_top} {
        lappend band_stubs [list $net_name [$box xMin] [$box xMax]]
      }
    }
  }
}
proc band_conflict {net_name x0 x1} {
  foreach stub $::band_stubs {
    lassign $stub stub_net sx0 sx1
    if {$stub_net eq $net_name && $sx0 == $x0 && $sx1 == $x1} continue
    if {$sx1 + $::clearance > $x0 && $sx0 - $::clearance < $x1} {
      return 1
    }
  }
  return 0
}

set added_straps 0
set added_vias 0
set joined 0
set skipped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  lassign [band_via $net] via via_dx via_dy
  set swire [lindex [$net getSWires] 0]
  # Shapes of the net before this step: the partitions' M7 straps, and the band's M6 rails and M6 to M7 vias.
  set straps {}
  set rails {}
  set via_centres {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lappend via_centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        continue
      }
      set layer [$box getTechLayer]
      if {$layer eq $m6 && [$box yMax] <= $band_top && [$box yMin] >= $band_bottom} {
        lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } elseif {$layer eq $m7} {
        foreach partition $partitions {
          set outline [$partition getBBox]
          if {[$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] &&
              [$box yMin] >= [$outline yMin] && [$box yMin] < [$outline yMin] + [dbu 5.0]} {
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  if {![llength $rails]} { error "no M6 rail of $net_name in the port band" }
  if {![llength $straps]} { error "no M7 strap of $net_name over a partition" }
  set lowest [lindex [lsort -integer -index 1 $rails] 0 1]
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {[band_conflict $net_name $x0 $x1]} {
      incr skipped
      continue
    }
    # Down from the strap's own end (overlapping it by its width) to the bottom of the band's lowest M6 rail.
    odb::dbSBox_create $swire $m7 $x0 $lowest $x1 [expr {$y0 + ($x1 - $x0)}] STRIPE
    incr added_straps
    set cx [expr {($x0 + $x1) / 2}]
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      if {$cx < $rx0 || $cx > $rx1} continue
      set cy [expr {($ry0 + $ry1) / 2}]
      incr joined
      if {[lsearch -exact $via_centres [list $cx $cy]] >= 0} continue
      odb::dbSBox_create $swire $via [expr {$cx + $via_dx}] [expr {$cy + $via_dy}] STRIPE
      incr added_vias
    }
  }
}
puts "port band supply: $added_straps M7 strap extensions, $joined joined to a rail, $added_vias new M6 to M7 vias,\
  $skipped straps left short beside the band's own stubs"
if {$skipped > 4} { error "$skipped straps left short in the port band" }
if {$joined < $added_straps} { error "a strap extension in the port band joins no rail" }

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
set level $::env(LEVEL)
set stage_dir $::env(BUILD_DIR)

read_platform_lefs $macro_lefs
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_def $stage_dir/$stage.def

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

# Each check runs in a catch, so that one which cannot run counts as failed.
proc check {name body} {
  if {[catch {uplevel 1 $body} result]} {
    puts "FAIL $name: $result"
    incr ::failures
  } elseif {$result ne ""} {
    puts "FAIL $name: $result"
    incr ::failures
  } else {
    puts "PASS $name"
  }
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Boxes that only touch do not overlap; 1 nm absorbs rounding.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set e 0.001
  expr {$ax0 < $bx1 - $e && $bx0 < $ax1 - $e && $ay0 < $by1 - $e && $by0 < $ay1 - $e}
}

# A DEF keeps no core box, and its rows are cut around the blocks, so the core is the die less the margin.
lassign [box_um $die] die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {$die_x0 + $core_margin}]
set core_y0 [expr {$die_y0 + $core_margin}]
set core_x1 [expr {$die_x1 - $core_margin}]
set core_y1 [expr {$die_y1 - $core_margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set blocks {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP CORE_SPACER}} {
    lappend cells $inst
  }
}

# UTILIZATION
# As the plan counts it, on the placed design: every cell (taps and repair buffers too) and every block outline
# over the core. A core more than 10 points under the target is oversized. The synthesized figure is printed for
# comparison only.
check utilization {
  set netlist [open $::env(NETLIST)]
  set synthesized 0.0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $line -> cell]} {
      set master [$db findMaster $cell]
      if {$master ne "NULL" && ![$master isBlock]} {
        set synthesized [expr {$synthesized + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
  }
  close $netlist
  set block_area 0.0
  set placed 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set block_area [expr {$block_area + $area}]
    } else {
      set placed [expr {$placed + $area}]
    }
  }
  set placed_share [expr {100.0 * ($placed + $block_area) / $core_area}]
  puts [format "  placed %.2f%% (target %.1f%%), synthesized %.2f%%, core %.3f x %.3f um" $placed_share $utilization \
    [expr {100.0 * ($synthesized + $block_area) / $core_area}] [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
  if {$placed_share > $utilization} {
    format "placed utilization %.2f%% is over %.1f%%" $placed_share $utilization
  } elseif {$placed_share < $utilization - 10.0} {
    format "placed utilization %.2f%% is more than 10 points under %.1f%%" $placed_share $utilization
  }
}

# OUTLINE
check outline {
  set ratio [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
  if {$level eq "tatoosh_port"} {
    if {abs($ratio / $core_aspect - 1) > 0.02} {
      format "core height over width %.3f, the plan's is %.3f" $ratio $core_aspect
    }
  } elseif {1 / $ratio < 1.6 || 1 / $ratio > 2.6} {
    format "core width over height %.2f is not about 2" [expr {1 / $ratio}]
  }
}

# KEEP-OUTS
# No cell may stand within a block's halo.
check halos {
  set keepouts [lmap inst $blocks {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}] [$inst getName]
  }]
  set inside {}
  foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        lappend inside "[$inst getName] in the halo of [lindex $keepout 4]"
        break
      }
    }
  }
  if {[llength $inside]} {
    format "%d cells in halos, first %s" [llength $inside] [lindex $inside 0]
  }
}

# PINS
# Side of a pin from its shape against the die edges.
proc pin_side {bterm} {
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  if {$y0 <= $::die_y0 + 0.001} { return bottom }
  if {$y1 >= $::die_y1 - 0.001} { return top }
  if {$x0 <= $::die_x0 + 0.001} { return left }
  if {$x1 >= $::die_x1 - 0.001} { return right }
  return inside
}

proc pin_layer {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  [[lindex [$pin getBoxes] 0] getTechLayer] getName
}

proc pin_x {bterm} {
  lassign [box_um [$bterm getBBox]] x0 y0 x1 y1
  expr {($x0 + $x1) / 2}
}

# Expected side and layers of each signal pin, and its group along the edge.
proc pin_rule {name} {
  if {$::level eq "tatoosh_port"} {
    if {[regexp {^tl_} $name]} { return {bottom {M3 M5} bottom} }
    if {$name eq "clk_core"} { return {top {M5} center} }
    if {[regexp {^(ring_|rst_|scan_|div_sync$)} $name]} { return {top {M3 M5} ring} }
    if {[regexp {^(xb|tx)_data\[([0-9]+)\]$} $name -> bus bit]} { return [list top {M3 M5} cluster[expr {$bit / 128}]] }
    if {[regexp {^(cpl_|xb_|tx_)} $name]} { return {top {M3 M5} center} }
  } else {
    if {[regexp {^tl[0-3]_} $name]} { return {bottom {M3 M5} bottom} }
    if {$name in {clk_core clk_scan div_sync}} { return {bottom {M5} channel} }
    if {[regexp {^fab_rx_data\[([0-9]+)\]$} $name -> bit]} { return [list top {M5 M7} cluster[expr {($bit % 1024) / 8 % 64 / 16}]] }
    if {[regexp {^fab_tx_data\[([0-9]+)\]$} $name -> bit]} { return [list top {M5 M7} cluster[expr {($bit % 512) / 8 / 16}]] }
    if {[regexp {^fab_} $name]} { return {top {M5 M7} headers} }
    if {[regexp {^(ring_|rst_|scan_)} $name]} { return {left {M4 M6} left} }
  }
  return {}
}

set signal_pins [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]

check pin_sides {
  set wrong {}
  foreach bterm $signal_pins {
    set rule [pin_rule [$bterm getName]]
    if {$rule eq ""} {
      lappend wrong "[$bterm getName] has no rule"
      continue
    }
    lassign $rule side layers group
    if {[pin_side $bterm] ne $side || [pin_layer $bterm] ni $layers} {
      lappend wrong "[$bterm getName] on [pin_side $bterm] [pin_layer $bterm], wants $side $layers"
    }
    lappend group_x($group) [pin_x $bterm]
  }
  if {[llength $wrong]} {
    format "%d pins misplaced, first %s" [llength $wrong] [lindex $wrong 0]
  }
}

check pin_order {
  set wrong {}
  if {$level eq "tatoosh_port"} {
    set order {ring cluster0 cluster1 center cluster2 cluster3}
    foreach group $order {
      if {![info exists group_x($group)]} {
        error "no pins of group $group"
      }
    }
    foreach left [lrange $order 0 end-1] right [lrange $order 1 end] {
      if {[tcl::mathfunc::max {*}$group_x($left)] > [tcl::mathfunc::min {*}$group_x($right)]} {
        lappend wrong "$left overlaps $right"
      }
    }
    set clock_x [pin_x [$block findBTerm clk_core]]
    if {abs($clock_x - ($die_x0 + $die_x1) / 2) > 0.5} {
      lappend wrong [format "clk_core at x %.3f, not mid-edge" $clock_x]
    }
  } else {
    # Each cluster's fabric bytes lie above its partition, and clk_core enters between u_port1 and u_port2.
    for {set k 0} {$k < 4} {incr k} {
      lassign [box_um [[$block findInst u_port$k] getBBox]] x0 y0 x1 y1
      set span [expr {$x1 - $x0}]
      foreach x $group_x(cluster$k) {
        if {$x < $x0 - 0.2 * $span || $x > $x1 + 0.2 * $span} {
          lappend wrong [format "cluster %d byte pin at x %.3f, partition spans %.3f to %.3f" $k $x $x0 $x1]
          break
        }
      }
    }
    set right_of_1 [lindex [box_um [[$block findInst u_port1] getBBox]] 2]
    set left_of_2 [lindex [box_um [[$block findInst u_port2] getBBox]] 0]
    foreach x $group_x(channel) {
      if {$x < $right_of_1 || $x > $left_of_2} {
        lappend wrong [format "clock or strobe pin at x %.3f outside the channel" $x]
      }
    }
    # Each transaction layer pin stands under the partition pin that it feeds.
    foreach bterm $signal_pins {
      if {![regexp {^tl([0-3])_(.*)$} [$bterm getName] -> index pin]} continue
      set partition [$block findInst u_port$index]
      set mterm [[$partition getMaster] findMTerm tl_$pin]
      set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      set x [expr {[um [lindex [$partition getLocation] 0]] + [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]}]
      if {abs($x - [pin_x $bterm]) > 0.01} {
        lappend wrong "[$bterm getName] is not under u_port$index/tl_$pin"
        break
      }
    }
  }
  join $wrong "; "
}

# MACROS
check macros {
  set wrong {}
  set centre_x [expr {($core_x0 + $core_x1) / 2}]
  foreach inst $blocks {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set orientation [$inst getOrient]
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {![$inst isFixed]} {
      lappend wrong "$name is not fixed"
    }
    if {$x0 < $core_x0 - 0.001 || $y0 < $core_y0 - 0.001 || $x1 > $core_x1 + 0.001 || $y1 > $core_y1 + 0.001} {
      lappend wrong "$name leaves the core"
    }
    if {$cell eq "fakeregfile_64x64"} {
      # Pins face the core: mirrored on the left edge, unturned on the right edge.
      set want [expr {($x0 + $x1) / 2 < $centre_x ? "MY" : "R0"}]
      if {$orientation ne $want} {
        lappend wrong "$name is $orientation, wants $want"
      }
      if {abs($x0 - $core_x0) > 0.01 && abs($x1 - $core_x1) > 0.01} {
        lappend wrong "$name is off the side edges"
      }
    } elseif {$cell eq "fakeram_256x128"} {
      if {![regexp $bank_pattern $name -> cluster group half]} {
        lappend wrong "$name does not match the bank pattern"
        continue
      }
      set want [expr {$half ? "R0" : "MY"}]
      if {$orientation ne $want} {
        lappend wrong "$name is $orientation, wants $want"
      }
      lassign [box_um [[$block findInst u_port$cluster] getBBox]] px0 py0 px1 py1
      if {($x0 + $x1) / 2 < $px0 || ($x0 + $x1) / 2 > $px1 || $y0 < $py1} {
        lappend wrong "$name is not above u_port$cluster"
      }
    } elseif {$cell eq "tatoosh_port"} {
      set band [expr {[info exists ::port_band] ? $::port_band : 0.0}]
      if {$orientation ne "R0" || abs($y0 - $core_y0 - $band) > 0.01} {
        lappend wrong [format "%s is not an unturned partition %.2f um above the bottom edge" $name $band]
      }
    }
  }
  join [lrange $wrong 0 4] "; "
}

# CHANNELS
# Partition channels and back-to-back bank gaps are plain and narrow; facing pairs keep their logic channel.
check channels {
  set wrong {}
  if {$level eq "tatoosh"} {
    set plain {}
    for {set k 0} {$k < 3} {incr k} {
      lassign [box_um [[$block findInst u_port$k] getBBox]] ax0 ay0 ax1 ay1
      lassign [box_um [[$block findInst u_port[expr {$k + 1}]] getBBox]] bx0 by0 bx1 by1
      set gap [expr {$bx0 - $ax1}]
      puts [format "  channel u_port%d to u_port%d: %.3f um" $k [expr {$k + 1}] $gap]
      if {$gap < 3.0 - 0.001 || $gap > 8.0 + 0.001} {
        lappend wrong [format "partition channel %.3f um" $gap]
      }
      lappend plain [list $ax1 $ay0 $bx0 $ay1]
    }
    set rows {}
    foreach inst $blocks {
      if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      dict lappend rows [format %.3f $y0] [list $x0 $x1 [$inst getOrient] $y1]
    }
    set facing {}
    dict for {y banks} $rows {
      set banks [lsort -real -index 0 $banks]
      foreach left [lrange $banks 0 end-1] right [lrange $banks 1 end] {
        set gap [expr {[lindex $right 0] - [lindex $left 1]}]
        if {[lindex $left 2] eq "R0" && [lindex $right 2] eq "MY"} {
          if {$gap > 10.0 + 0.001} {
            lappend wrong [format "back-to-back gap %.3f um at y %s" $gap $y]
          }
          lappend plain [list [lindex $left 1] $y [lindex $right 0] [lindex $left 3]]
        } elseif {[lindex $left 2] eq "MY" && [lindex $right 2] eq "R0"} {
          lappend facing $gap
        } else {
          lappend wrong "banks at y $y are neither facing nor back to back"
        }
      }
    }
    if {[llength $facing]} {
      puts [format "  logic channels %.3f to %.3f um" [tcl::mathfunc::min {*}$facing] [tcl::mathfunc::max {*}$facing]]
      if {[tcl::mathfunc::min {*}$facing] < 20.0} {
        lappend wrong "a logic channel is under 20 um"
      }
    }
    foreach inst $cells {
      set box [box_um [$inst getBBox]]
      foreach channel $plain {
        if {[overlaps $box $channel]} {
          lappend wrong "[$inst getName] stands in a plain channel"
          break
        }
      }
    }
  }
  join [lrange $wrong 0 4] "; "
}

# TRANSPORT BAND
# Each placement group's cells stand inside its region, and the top holds one slice region and one request queue
# region above each partition.
check transport_regions {
  set wrong {}
  set regions 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    incr regions
    set boxes [lmap box [$region getBoundaries] {box_um $box}]
    set outside 0
    foreach inst [$group getInsts] {
      lassign [box_um [$inst getBBox]] x0 y0 x1 y1
      set inside 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 >= $bx0 - 0.001 && $y0 >= $by0 - 0.001 && $x1 <= $bx1 + 0.001 && $y1 <= $by1 + 0.001} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr outside
      }
    }
    puts [format "  region %s: %d cells, %d outside" [$region getName] [llength [$group getInsts]] $outside]
    if {$outside} {
      lappend wrong "$outside cells of [$region getName] stand outside it"
    }
  }
  # One link slice region and, with queue regions set, one request queue region above each partition.
  set wanted [expr {[info exists queue_region_height] && $queue_region_height > 0 ? 8 : 4}]
  if {$level eq "tatoosh" && $regions != $wanted} {
    lappend wrong "$regions transport band regions, wants $wanted"
  }
  join [lrange $wrong 0 4] "; "
}

# ROUTING LAYERS
# The flow's top layer, the higher of its signal routing and its supply straps, is the sign-off limits' one, and
# no pin lies above it. The partition keeps its signals to M5 and its M6 to the supply straps.
check routing_layers {
  set limits [open signoff/$level.limits.toml]
  set text [read $limits]
  close $limits
  if {![regexp {top_layer\s*=\s*"(M[0-9])"} $text -> limit_layer]} {
    error "no top_layer in the limits"
  }
  set signal_layer [lindex [split $routing_layers -] 1]
  set top_layer $signal_layer
  foreach {layer strap} $core_straps {
    if {[[[$db getTech] findLayer $layer] getRoutingLevel] > [[[$db getTech] findLayer $top_layer] getRoutingLevel]} {
      set top_layer $layer
    }
  }
  set wrong {}
  if {$top_layer ne $limit_layer} {
    lappend wrong "flow routes to $top_layer (signals to $signal_layer), limits say $limit_layer"
  }
  set top_level [[[$db getTech] findLayer $top_layer] getRoutingLevel]
  foreach bterm [$block getBTerms] {
    if {[[[$db getTech] findLayer [pin_layer $bterm]] getRoutingLevel] > $top_level} {
      lappend wrong "[$bterm getName] on [pin_layer $bterm]"
      break
    }
  }
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [pin_layer $bterm] ni $grid_pin_layers} {
      lappend wrong "$net pins not on $grid_pin_layers"
    }
  }
  join $wrong "; "
}

# SCAN CHAINS
# Each chain is followed from scan_in[i] through the scan inputs to scan_out[i]. Every scan register lies on
# exactly one chain, a chain keeps to one clock net root, and the chains of a domain differ by one at most.
proc clock_root {inst} {
  set clock_net [[$inst findITerm CLK] getNet]
  if {[dict exists $::root_of_net [$clock_net getName]]} {
    return [dict get $::root_of_net [$clock_net getName]]
  }
  set root [clock_root_of_net $clock_net]
  dict set ::root_of_net [$clock_net getName] $root
  return $root
}

set root_of_net {}
proc clock_root_of_net {clock_net} {
  set frontier [list $clock_net]
  set seen {}
  set ports {}
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        foreach {domain root} $::scan_domain_roots {
          if {[lindex $root 0] eq "inst" && [regexp [lindex $root 1] [$driver getName]]} {
            return $domain
          }
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] ni {ENA SE}} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  foreach {domain root} $::scan_domain_roots {
    if {[lindex $root 0] eq "port" && [lindex $root 1] in $ports} {
      return $domain
    }
  }
  return none
}

# The scan register whose scan input a net feeds, through buffers and inverters that repair may have put in.
proc scan_successor {net {depth 0}} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth < 100 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc reaches_net {net target {depth 0}} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getName] eq [$target getName]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$depth < 100 && [$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      if {[reaches_net [[$inst findITerm Y] getNet] $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

check scan_chains {
  set wrong {}
  set on_chain {}
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start [$block findBTerm "scan_in\[$chain\]"]
    set end [$block findBTerm "scan_out\[$chain\]"]
    if {$start eq "NULL" || $end eq "NULL"} {
      lappend wrong "no scan_in or scan_out $chain"
      continue
    }
    set net [$start getNet]
    set length 0
    set roots {}
    while {$length <= 200000} {
      set next [scan_successor $net]
      if {$next eq ""} break
      if {[dict exists $on_chain [$next getName]]} {
        lappend wrong "[$next getName] is on two chains"
        break
      }
      dict set on_chain [$next getName] $chain
      dict set roots [clock_root $next] 1
      incr length
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    set closed [reaches_net $net [$end getNet]]
    if {!$closed} {
      lappend wrong "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[dict size $roots] != 1 || "none" in [dict keys $roots]} {
      lappend wrong "chain $chain spans clock domains [dict keys $roots]"
    }
    set domain [lindex [dict keys $roots] 0]
    dict lappend lengths $domain $length
    puts "  chain $chain: $length registers, domain $domain"
  }
  dict for {domain counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
      lappend wrong "chains of $domain differ in length: $counts"
    }
  }
  set missing 0
  foreach inst $cells {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
      incr missing
    }
  }
  if {$missing} {
    lappend wrong "$missing scan registers on no chain"
  }
  set fanout [llength [[$block findNet scan_en] getITerms]]
  if {$fanout > $scan_en_fanout + 1} {
    lappend wrong "scan_en drives $fanout pins without a buffer tree"
  }
  join [lrange $wrong 0 4] "; "
}

puts [expr {$failures ? "check_floorplan $level: $failures failed" : "check_floorplan $level: all passed"}]
exit [expr {$failures ? 1 : 0}]

source flow/platform.tcl
source flow/$::env(LEVEL)/settings.tcl
read_stage scan_swap slow

set db [ord::get_db]
set block [ord::get_db_block]

# FIRST PLACEMENT
# A placement without timing gives the register locations that the chains follow.
global_placement -density [placement_density $density_margin $density_least]

# CLOCK DOMAINS
# A register's domain is found by walking back from its clock pin through buffers, gates and muxes to the roots
# that the level's settings name. A divider root wins over the core port, so that a ring register behind the
# scan clock mux counts as ring.
proc domain_roots_of {net} {
  set found {}
  set seen {}
  set frontier [list $net]
  for {set depth 0} {$depth < 24 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        foreach {domain root} $::scan_domain_roots {
          if {[lindex $root 0] eq "port" && [$bterm getName] eq [lindex $root 1]} {
            lappend found port $domain
          }
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set root_found 0
        foreach {domain root} $::scan_domain_roots {
          if {[lindex $root 0] eq "inst" && [regexp [lindex $root 1] [$inst getName]]} {
            lappend found inst $domain
            set root_found 1
          }
        }
        if {$root_found} continue
        foreach input [$inst getITerms] {
          if {![$input isInputSignal] || [[$input getMTerm] getName] in {ENA SE}} continue
          if {[$input getNet] ne "NULL"} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  foreach {kind domain} $found {
    if {$kind eq "inst"} {
      return $domain
    }
  }
  foreach {kind domain} $found {
    return $domain
  }
  return none
}

# Serpentine order over bands of rows, so that neighbours in a list stand near each other.
proc serpentine {items band_height} {
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $object $x $y]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lrange $entry 2 4]
  }
  return $ordered
}

proc center_of {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set domain_of_net {}
foreach domain $scan_domains {
  set scan_cells_of($domain) {}
}
set unclocked {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $domain_of_net $key]} {
    dict set domain_of_net $key [domain_roots_of $clock_net]
  }
  set domain [dict get $domain_of_net $key]
  if {$domain ni $scan_domains} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend scan_cells_of($domain) [list $inst {*}[center_of $inst]]
}
if {[llength $unclocked]} {
  error "[llength $unclocked] scan registers reach no clock root, first [lindex $unclocked 0]"
}

# CHAIN COUNTS
# The chains are shared out over the domains by register count, each domain getting at least one, and a
# domain's chains are cut to equal lengths.
set total 0
foreach domain $scan_domains {
  incr total [llength $scan_cells_of($domain)]
}
set assigned 0
set shares {}
foreach domain $scan_domains {
  set exact [expr {double($scan_chains) * [llength $scan_cells_of($domain)] / $total}]
  set count [expr {max(1, int($exact))}]
  set chains_of($domain) $count
  incr assigned $count
  lappend shares [list $domain [expr {$exact - $count}]]
}
foreach share [lsort -real -decreasing -index 1 $shares] {
  if {$assigned >= $scan_chains} break
  incr chains_of([lindex $share 0])
  incr assigned
}

# A small domain's one chain can leave one too many: the domain with the least remainder and more than one
# chain gives it back.
foreach share [lsort -real -increasing -index 1 $shares] {
  if {$assigned <= $scan_chains} break
  if {$chains_of([lindex $share 0]) > 1} {
    incr chains_of([lindex $share 0]) -1
    incr assigned -1
  }
}
if {$assigned != $scan_chains} {
  error "chains do not share out: $assigned of $scan_chains"
}

# STITCH
set band_height [expr {20 * $row_height}]
set buffer_master [$db findMaster $scan_en_buffer]
set chain 0
set chain_report {}
foreach domain $scan_domains {
  set ordered [serpentine $scan_cells_of($domain) $band_height]
  set count $chains_of($domain)
  set length [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $length / $count}]
    set last [expr {($part + 1) * $length / $count - 1}]
    set cells [lmap item [lrange $ordered $first $last] {lindex $item 0}]

    # The chain starts at whichever of its ends lies nearer its scan input pin.
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set pin_y [um [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    lassign [center_of [lindex $cells 0]] head_x head_y
    lassign [center_of [lindex $cells end]] tail_x tail_y
    if {hypot($tail_x - $pin_x, $tail_y - $pin_y) < hypot($head_x - $pin_x, $head_y - $pin_y)} {
      set cells [lreverse $cells]
    }

    # A chain must not end on the first stage of a synchronizer.
    set tail [lindex $cells end]
    foreach pattern $scan_sync_first {
      if {[llength $cells] > 1 && [regexp $pattern [$tail getName]]} {
        set cells [lreplace $cells end-1 end [lindex $cells end] [lindex $cells end-1]]
      }
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set step 0
    foreach inst $cells {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_link_${chain}_$step]
        $output connect $previous
      }
      incr step
    }

    # The netlist ties scan_out low: that tie (and its port buffer) goes, and a buffer from the chain's last
    # register drives the port.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[regexp {^BUF} [[$driver getMaster] getName]]} {
        set tie_net [[$driver findITerm A] getNet]
        set tie [lindex [lmap term [$tie_net getITerms] {if {![$term isOutputSignal]} continue; $term getInst}] 0]
        odb::dbInst_destroy $driver
        if {[llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      } elseif {[regexp {^TIE} [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      } else {
        error "scan_out\[$chain\] is driven by [$driver getName], not by a tie"
      }
    }
    set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm Y] connect $port_net
    lassign [center_of $tail] x y
    $out_buffer setLocation [dbu $x] [dbu $y]
    $out_buffer setPlacementStatus PLACED

    lappend chain_report [list $chain $domain [llength $cells] [[lindex $cells 0] getName] [[lindex $cells end] getName]]
    incr chain
  }
}

# SCAN ENABLE TREE
# Every load of scan_en is grouped by location under a buffer, level by level, until the port drives no more
# than the fanout limit. The tree is kept out of later repair, since the constraints hold scan_en constant.
set scan_en [$block findNet scan_en]
set items [lmap iterm [$scan_en getITerms] {
  if {![$iterm isInputSignal]} continue
  list $iterm {*}[center_of [$iterm getInst]]
}]
set level 0
set buffers 0
set tree {}
while {[llength $items] > $scan_en_fanout} {
  set ordered [serpentine $items [expr {$band_height * (1 << $level)}]]
  set next {}
  for {set start 0} {$start < [llength $ordered]} {incr start $scan_en_fanout} {
    set group [lrange $ordered $start [expr {$start + $scan_en_fanout - 1}]]
    set net [odb::dbNet_create $block scan_en_${level}_$buffers]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buffer_${level}_$buffers]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      lassign $item iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_en
    $buffer setLocation [dbu $x] [dbu $y]
    $buffer setPlacementStatus PLACED
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set items $next
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}

# REPORT
set report [open [report_file scan_chains.rpt] w]
puts $report "chain domain length first last"
foreach line $chain_report {
  puts $report $line
}
puts $report "scan_en buffers $buffers levels $level"
puts $report "lockup latches 0"
close $report
foreach line $chain_report {
  puts "scan chain $line"
}

write_stage scan_stitch

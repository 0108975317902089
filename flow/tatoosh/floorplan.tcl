source flow/platform.tcl
source flow/tatoosh/settings.tcl

# DESIGN
read_platform_lefs $macro_lefs
read_corner_libraries slow $macro_libs
read_verilog $::env(NETLIST)
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set partition_master [$db findMaster tatoosh_port]
set bank_master [$db findMaster fakeram_256x128]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]

# OUTLINE
# The width is set by the row of partitions. The height is what the cells as placed, the banks and the
# partitions need (sized as in the partition), but never less than the stack of partition, transport band, two
# bank rows and gearbox band.
lassign [instance_areas] cell_area scan_area block_area
set placed_area [expr {$scan_area * (1 + $placement_growth)}]
set partition_pitch [expr {ceil(($partition_width + $partition_channel) / $track_step) * $track_step}]
set channel [expr {$partition_pitch - $partition_width}]
set core_width [expr {3 * $partition_pitch + $partition_width}]
set core_sites [expr {int(ceil($core_width / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set area_height [expr {($placed_area + $block_area) / (($utilization - $utilization_reserve) / 100.0) / $core_width}]
set stack_height [expr {$port_band + $partition_height + $transport_band + 2 * $bank_height + $bank_row_gap + $gearbox_band}]
set core_rows [expr {int(ceil(max($area_height, $stack_height) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]

# Height beyond the stack goes to the two logic bands in proportion.
set spare [expr {$core_height - $stack_height}]
set transport [expr {$transport_band + $spare * $transport_band / ($transport_band + $gearbox_band)}]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

puts [format "outline: cells %.1f um2, %.1f after the scan swap, %.1f as placed, blocks %.1f um2" \
  $cell_area $scan_area $placed_area $block_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%% synthesized, %.2f%% as placed, channel %.3f um" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $block_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($placed_area + $block_area) / ($core_width * $core_height)}] $channel]

# PARTITIONS
# Each partition stands above its transaction layer pins, with a band of rows between it and the core's bottom
# edge where every one of those ports gets its buffer and the hold cells that the partition's inputs need.
set partition_y [expr {$core_margin + $port_band}]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$core_margin + $index * $partition_pitch}]
  place_macro -macro_name u_port$index -location [list $x $partition_y] -orientation R0 -exact
}

# BANKS
# Cluster k stands above u_port<k>. Its two facing pairs share the logic channel between their pin edges, and
# each pair holds the two halves of one group: groups 0 and 1 in the lower row, 2 and 3 in the upper row.
# A cluster is centred on its partition, and a back-to-back gap no narrower than the partition channel keeps
# it from overhanging the partition.
set pair_width [expr {2 * $bank_width + $logic_channel}]
set back_gap [expr {($partition_pitch - 2 * $pair_width) / 2}]
set least_gap [expr {max($back_gap_least, $channel)}]
if {$back_gap > $back_gap_limit || $back_gap < $least_gap} {
  set back_gap [expr {min($back_gap_limit, max($least_gap, $back_gap))}]
  set pair_width [expr {$partition_pitch / 2 - $back_gap}]
}
set cluster_offset [expr {($partition_width - 2 * $pair_width - $back_gap) / 2}]
set channel_width [expr {$pair_width - 2 * $bank_width}]
set row_bottom [expr {$partition_y + $partition_height + $transport}]
set bank_count 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $bank_master} continue
  if {![regexp $bank_pattern [$inst getName] -> cluster group half]} {
    error "bank [$inst getName] does not match the bank pattern"
  }
  set pair [expr {$group % 2}]
  set row [expr {$group / 2}]
  set x [expr {$core_margin + $cluster * $partition_pitch + $cluster_offset + $pair * ($pair_width + $back_gap)}]
  if {$half} {
    set x [expr {$x + $bank_width + $channel_width}]
    set orientation R0
  } else {
    set orientation MY
  }
  set y [expr {$row_bottom + $row * ($bank_height + $bank_row_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  incr bank_count
}
if {$bank_count != 32} {
  error "expected 32 banks, found $bank_count"
}
puts [format "banks: logic channel %.3f um, back-to-back gap %.3f um, transport band %.3f um" \
  $channel_width $back_gap $transport]

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# TRANSPORT BAND REGIONS
# Every cell of a partition's link slice, and every register on one of its ports, is held in the lower part of
# the transport band above that partition, so that the wire from register to pin stays within the 40 um that the
# port budgets allow. Port registers
# are found from each partition pin: back through buffers and inverters to the driving register, and forward
# through buffers, inverters and one gate (the synchronous reset or enable) to registers. A register that serves
# several partitions (the reset and strobe fan-outs) is left free. The region is inclusive, so other cells may
# use the band too. The scan swap moves each register's group over to its scan twin.
proc traced_registers {net forward {depth 0} {gates 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 4 || [llength [$net getBTerms]]} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || $forward != [$iterm isInputSignal]} continue
    if {[$master isSequential]} {
      if {!$forward || [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
      continue
    }
    set buffer [regexp {^(BUF|INV|HB)} [$master getName]]
    if {!$buffer && (!$forward || $gates > 0)} continue
    foreach next_iterm [$inst getITerms] {
      if {$forward ? [$next_iterm isOutputSignal] : [$next_iterm isInputSignal]} {
        lappend found {*}[traced_registers [$next_iterm getNet] $forward [expr {$depth + 1}] \
          [expr {$gates + !$buffer}]]
      }
    }
  }
  return $found
}

set partitions_of {}
for {set index 0} {$index < 4} {incr index} {
  foreach iterm [[$block findInst u_port$index] getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [regexp $port_pins_untraced [[$iterm getMTerm] getName]]} continue
    foreach inst [traced_registers [$iterm getNet] [$iterm isOutputSignal]] {
      dict lappend partitions_of [$inst getName] $index
    }
  }
}
for {set index 0} {$index < 4} {incr index} {
  set members($index) {}
}
dict for {name indices} $partitions_of {
  if {[llength [lsort -unique $indices]] == 1} {
    lappend members([lindex $indices 0]) [$block findInst $name]
  }
}
foreach inst [$block getInsts] {
  if {[regexp $slice_pattern [$inst getName] -> index]} {
    lappend members($index) $inst
  }
}

set band_bottom [expr {$partition_y + $partition_height}]
set band_top [expr {min($row_bottom - $halo_y, $band_bottom + $port_region_height)}]
for {set index 0} {$index < 4} {incr index} {
  set x0 [[[$block findInst u_port$index] getBBox] xMin]
  set region [odb::dbRegion_create $block transport$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [dbu $band_bottom] [expr {$x0 + [dbu $partition_width]}] [dbu $band_top]
  set group [odb::dbGroup_create $region transport$index]
  set count 0
  foreach inst [lsort -unique $members($index)] {
    $group addInst $inst
    incr count
  }
  puts [format "transport band region %d: %d cells, %.1f um2" $index $count \
    [expr {$partition_width * ($band_top - $band_bottom)}]]
}

# PINS
# REQUEST QUEUE REGIONS
# Each partition's request queue stands in the transport band just above that partition's link slice, and the
# gearbox's input register for the partition is left free to stand between the queue and the lanes. Left free,
# the placer put a queue up to 650 um from its slice. A region is closed to every other cell, so the queues
# cannot be held in the bank rows, where the banks' own logic needs the channels, and they leave the upper part of
# the band to the crossbar's transport registers.
set queue_bottom $band_top
set queue_top [expr {min($row_bottom - $halo_y, $queue_bottom + $queue_region_height)}]
for {set index 0} {$queue_region_height > 0 && $index < 4} {incr index} {
  set x0 [[[$block findInst u_port$index] getBBox] xMin]
  set region [odb::dbRegion_create $block queue$index]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 [dbu $queue_bottom] [expr {$x0 + [dbu $partition_width]}] [dbu $queue_top]
  set group [odb::dbGroup_create $region queue$index]
  set count 0
  foreach inst [$block getInsts] {
    if {[regexp $queue_pattern [$inst getName] -> queue] && $queue == $index} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    error "no cell of request queue $index matches the queue pattern"
  }
  puts [format "request queue region %d: %d cells, %.1f x %.1f um" $index $count $partition_width \
    [expr {$queue_top - $queue_bottom}]]
}

source flow/tatoosh/pins.tcl

write_stage floorplan

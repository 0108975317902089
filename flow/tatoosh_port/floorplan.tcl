source flow/platform.tcl
source flow/tatoosh_port/settings.tcl

# DESIGN
read_platform_lefs $macro_lefs
read_corner_libraries slow $macro_libs
read_verilog $::env(NETLIST)
link_design $design

# OUTLINE
# The core is sized for the cells as placed: the netlist after the scan swap, grown by what stitching and repair
# added in the last placement, at the target less the points kept for taps, the clock tree and hold buffers.
# Its width is rounded up to whole track steps, so that the top can place copies on its own tracks.
lassign [instance_areas] cell_area scan_area macro_area
set placed_area [expr {$scan_area * (1 + $placement_growth)}]
set core_area [expr {($placed_area + $macro_area) / (($utilization - $utilization_reserve) / 100.0)}]
set core_width [expr {sqrt($core_area / $core_aspect)}]
set core_height [expr {$core_width * $core_aspect}]
set core_width [expr {ceil($core_width / $width_step) * $width_step}]
set core_rows [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $routing_layers -clock $clock_layers

puts [format "outline: cells %.1f um2, %.1f after the scan swap, %.1f as placed, macros %.1f um2" \
  $cell_area $scan_area $placed_area $macro_area]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.2f%% synthesized, %.2f%% as placed" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {100.0 * ($placed_area + $macro_area) / ($core_width * $core_height)}]]

# TAG SRAMS
# Each bank's resolve pipeline reads and updates its SRAM between the header pins on the top edge and the link
# pins on the bottom edge, so the banks stand in the middle of the side edges with their pins facing the core.
# Banks 0 and 1 go on the left edge mirrored, 2 and 3 on the right edge.
set block [ord::get_db_block]
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  $inst getName
}]]
if {[llength $banks] != 4} {
  error "expected 4 tag SRAMs, found [llength $banks]"
}
set bank_master [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set stack_height [expr {2 * $bank_height + 2 * $halo_y}]
set stack_bottom [expr {$core_margin + ($core_height - $stack_height) / 2}]
set left_x $core_margin
set right_x [expr {$core_margin + $core_width - $bank_width}]
set bank_places [list \
  [list $left_x [expr {$stack_bottom + $bank_height + 2 * $halo_y}] MY] \
  [list $left_x $stack_bottom MY] \
  [list $right_x $stack_bottom R0] \
  [list $right_x [expr {$stack_bottom + $bank_height + 2 * $halo_y}] R0]]
foreach name $banks place $bank_places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# PINS
source flow/tatoosh_port/pins.tcl

write_stage floorplan

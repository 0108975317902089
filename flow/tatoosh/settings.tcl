# DESIGN
set design tatoosh
set partition_dir $::env(PARTITION_DIR)
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef $partition_dir/tatoosh_port.lef]
set macro_libs [list $lib_dir/fakeram_256x128.lib $partition_dir/tatoosh_port_CORNER.lib]

# FLOORPLAN
set utilization 50.0                    ;# cells, banks and partition outlines over the core as placed, percent: under the 62% ceiling, for routing room
set placement_growth 0.45               ;# scan stitch and repair over the swapped cells, last placement
set utilization_reserve 2.0             ;# points for taps (0.2), the clock tree and hold buffers
set core_margin 2.16                    ;# die to core on every side, um
set track_step 0.144
set partition_channel 3.0               ;# least plain channel between partitions, um
set port_band 6.48                      ;# rows under the partitions for the transaction-layer port buffers and hold cells, um
set transport_band 24.0                 ;# crossbar registers and the wires between the halves above the partitions, um
set gearbox_band 14.0                   ;# under the fabric pins, um
set bank_row_gap 2.16                   ;# between the two bank rows, um
set logic_channel 35.0                  ;# between the pin edges of a facing pair, um
set back_gap_limit 10.0                 ;# between back-to-back pairs, um
set back_gap_least 2.0
set halo_x 4.0
set halo_y 1.08
set row_min_width 14.0
set routing_layers M2-M7
set clock_layers M4-M7
# Bank name to its cluster, group and half; cluster k holds slices k and k+4 of every group.
set bank_pattern {u_cluster([0-3])\.u_bank_g([0-3])_h([01])\.}

# Link slices and the partition pins that no region follows, for the transport band regions.
set slice_pattern {^u_port_slice([0-3])\.}
set port_pins_untraced {^(clk_core|scan_|tl_)}
set queue_pattern {^u_tx_link_queue([0-3])\.}
set queue_region_height 20.0            ;# above the slice region, um
set port_region_height 16.0             ;# above the partition edge, leaving the rest of 40 um for the run along it

# PINS
set pin_layers_top {M5 M7}
set pin_layers_left {M4 M6}
set pin_corner_keepout 4.0
set header_span 110.0                   ;# middle of the top edge for the fabric headers, um

# POWER GRID
set tap_distance 25
set grid_pin_layers {M7}
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 21.6 offset 0.513}   ;# sparse, for the horizontal wires over the band
set strap_m7 {width 0.544 spacing 0.256 pitch 21.6 offset 4.0}
set core_straps [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7]
# Vias between M6 and M7 need a wider cut pitch than pdngen's default to meet the via spacing rule.
set core_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 {0.08 0.08}}}
# Each partition has M7 straps of its own grid, at the same places in all four copies: the core's pitch from the
# partition's edge, and one pair over its right column of tag SRAMs (at 201.4 to 209.7 um), which the core's
# pitch passes by. Fed from the nearest core strap 6 um away, those SRAMs read 2.6% of static drop (run R3).
set macro_grids {
  {fakeram_256x128 1.0 {{M4 M5}}}
  {tatoosh_port 0.0 {{M6 M7 {0.08 0.08}}} {M7 {width 0.544 spacing 0.256 pitch 21.6 offset 4.0}
    M7 {width 0.544 spacing 0.256 pitch 100.0 offset 205.156}}}
}

# SCAN
set scan_chains 8
set scan_domains {core fab ring}
# Registers of these instances stay off the chains: the divider and the phase strobe registers.
set scan_exclude {{(^|\.)u_div\.} {(^|\.)u_strobe_[^.]*\.}}
set scan_domain_roots {
  core {port clk_core}
  fab {inst {(^|\.)u_div\.(g_half\.)?u_half_buf\.}}
  ring {inst {(^|\.)u_div\.u_quarter_buf\.}}
}
# Database names keep the backslash before a bracket.
set scan_sync_first {{(^|\.)u_[a-z]*_sync\.stage\\?\[0\\?\]}}
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_R

# PLACEMENT
set density_margin 0.05                  ;# over the least density that the cells need
set density_least 0.40                    ;# spreads the logic above the slice and queue regions
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG* *_ASAP7_75t_SL}
set setup_margin 0
# No layer range for long nets: held to M5-M7, the 6,674 nets over 150 um had only M6 for their horizontal runs,
# and detailed routing left 440,000 to 650,000 faults, mostly M6 shorts above the queue regions; with M4 too it
# closed after 22 minutes, and with no range at all after one, at about the same placed slack (trials of T6).
set long_net_length 0
set long_net_layers M5-M7
set feedthrough_ports {}

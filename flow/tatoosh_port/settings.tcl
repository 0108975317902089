# DESIGN
set design tatoosh_port
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [list $lib_dir/fakeregfile_64x64.lib]

# FLOORPLAN
set utilization 64.0                    ;# cells and macros over the core as placed, percent
set placement_growth 0.05               ;# scan stitch and repair over the swapped cells, last placement
set utilization_reserve 3.5             ;# points for taps (0.3), the clock tree and hold buffers
set core_aspect [expr {112.0 / 148.0}]  ;# height over width
set core_margin 1.08                    ;# die to core on every side, um
set width_step 0.432                    ;# whole sites and whole track steps
set halo_x 3.0                          ;# rows kept clear beside each macro, um
set halo_y 1.5
set row_min_width 14.0
set routing_layers M2-M5                ;# M6 holds the power straps and the top's horizontal wires over the partition
set clock_layers M4-M5

# PINS
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4}
set pin_corner_keepout 2.0

# POWER GRID
set tap_distance 25
set grid_pin_layers {M6}
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set core_straps [list M5 $strap_m5 M6 $strap_m6]
set core_connects {{M1 M2} {M2 M5} {M5 M6}}
# Macro grids: cell, halo, the layer pairs joined over its supply pins, and straps of its own. Over a tag SRAM,
# whose supply pins are M4 stripes across its width, M5 straps at a fine pitch take its current up at many
# points: with the core's two M5 straps alone, one took all of it and the SRAM read 5% of static drop.
set macro_grids {
  {fakeregfile_64x64 1.0 {{M4 M5} {M5 M6}} {M5 {width 0.12 spacing 0.072 pitch 1.08 offset 0.3}}}
}

# SCAN
set scan_chains 8
set scan_domains {core ring}
# Registers of these instances stay off the chains: the dividers and the phase strobe registers.
set scan_exclude {{(^|\.)u_ring_div\.} {(^|\.)u_div_strobe\.}}
# Clock roots of each domain: a port, or the output buffer of a divider.
set scan_domain_roots {
  core {port clk_core}
  ring {inst {(^|\.)u_ring_div\.u_quarter_buf\.}}
}
# Database names keep the backslash before a bracket.
set scan_sync_first {{(^|\.)u_[a-z]*_sync\.stage\\?\[0\\?\]}}
set scan_en_fanout 24
set scan_en_buffer BUFx4_ASAP7_75t_R

# PLACEMENT
set density_margin 0.05                  ;# over the least density that the cells need
set density_least 0.60
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFL* DFFHQx4* ICG* *_ASAP7_75t_SL}
set setup_margin 0
set long_net_length 0                    ;# none: the partition has no cross-die nets
set feedthrough_ports {}

# VIEWS
set open_layers {M6}                    ;# no signal wires: the abstract leaves them open for the top

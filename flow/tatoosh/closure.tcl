# CLOCK TREE
set cts_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_max_skew 40                     ;# ps
set cts_max_sink_slew 55                ;# ps at the slow corner; sign-off holds 60 at typical
set cts_cluster_size 40
set cts_cluster_diameter 60             ;# um: larger leaf clusters save levels of a tree this wide
set gate_span_limit 80                  ;# um of register spread behind one clock gate before it gets copies

# CLOCK TRUNK
set trunk_buffer BUFx16f_ASAP7_75t_L
set root_height 3.0                     ;# um above the slice and queue regions
set root_cell_offset 3.0                ;# root muxes and divider above the root buffer, um
set pin_buffer_height 1.0               ;# um above the partitions, at the head of the channel
set root_mux_cell AO22x2_ASAP7_75t_L
set balance_buffer BUFx4_ASAP7_75t_L
set balance_buffer_delay 22.0           ;# ps at SS with its own load, for the count of balance buffers
set balance_offsets {clk_fab 25.0}      ;# ps that clk_fab ends after clk_core, for the hold of the gearbox crossings
# Buffers between the root and the partitions' trunk: with none the outputs' hold at FF missed by 52 ps (run
# T7), with four the inputs' hold missed by 73 ps (run T12), so four moved the pins by about 125 ps at FF.
set trunk_balance_buffers 2

# REPAIR
set setup_margin_cts 15                 ;# ps kept for wires to come
set setup_margin_route 10
set setup_margin_final 5
set hold_margin 2                       ;# ps over the fast corner, for the extraction to come
set scan_head_buffers 4                 ;# delay behind each scan input, for the chain head's hold in scan mode
set scan_head_buffer BUFx2_ASAP7_75t_R
# The kit's hold buffers fall under the platform's bar on small cells; repair may use them, since one gives
# the delay of three plain buffers at FF.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set layer_adjustments {M2 0.25 M3 0.2 M4 0.15 M5 0.1 M6 0.1 M7 0.1}
set droute_time_limit 3600              ;# s: a guard; the route closes in minutes
set repair_routed 1

# FILL AND LAYOUT
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set block_gds [list $partition_dir/../layout/final.gds]

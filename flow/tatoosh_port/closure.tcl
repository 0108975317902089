# CLOCK TREE
set cts_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_max_skew 40                     ;# ps, under the partition's 60 for routing and the fast corner
set cts_max_sink_slew 55                ;# ps at the slow corner; sign-off holds 60 at typical
set cts_cluster_size 24
set cts_cluster_diameter 40             ;# um
set gate_span_limit 0                   ;# none: the partition's tree meets its skew limit without copies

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
set layer_adjustments {M2 0.3 M3 0.2 M4 0.15 M5 0.1}
set droute_time_limit 0                 ;# s: none
set repair_routed 1

# FILL AND LAYOUT
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set block_gds {}                        ;# hardened blocks' own layouts

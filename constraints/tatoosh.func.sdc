# CLOCKS
create_clock -name clk_core -period 740.7 [get_ports clk_core]

# The divided clocks are clk_core gated down to every second or fourth rising
# edge, so each is high for half a core period. They are defined on the kit
# buffer behind each gate, where the tree builder can start from them.
create_generated_clock -name clk_fab -source [get_ports clk_core] -edges {1 2 5} [get_pins u_clk_ctrl.u_div.g_half.u_half_buf.u_buf/Y]
# The quarter-rate output of the same divider.
create_generated_clock -name clk_ring -source [get_ports clk_core] -edges {1 2 9} [get_pins u_clk_ctrl.u_div.u_quarter_buf.u_buf/Y]

set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -setup 44 [get_clocks clk_fab]
set_clock_uncertainty -setup 89 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_fab clk_ring}]

# MODE
# Functional mode: the root muxes pass clk_core and the divided clocks.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan shift is off and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The buffer banks have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl

# TRANSACTION LAYERS
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 300 [get_ports -filter "direction == input" tl*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" tl*]
set_output_delay {*}$core -max 300 [get_ports -filter "direction == output" tl*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tl*]

# PHASE STROBE
set_input_delay {*}$core -max 300 [get_ports div_sync]
set_input_delay {*}$core -min 0 [get_ports div_sync]

# FABRIC
set fab [at_mean_arrival clk_fab]
set_input_delay {*}$fab -max 740 [get_ports -filter "direction == input" fab_*]
set_input_delay {*}$fab -min 0 [get_ports -filter "direction == input" fab_*]
set_output_delay {*}$fab -max 740 [get_ports -filter "direction == output" fab_*]
set_output_delay {*}$fab -min 0 [get_ports -filter "direction == output" fab_*]

# DIE RING
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 1630 [get_ports -filter "direction == input" ring_*]
set_input_delay {*}$ring -min 0 [get_ports -filter "direction == input" ring_*]
set_output_delay {*}$ring -max 1630 [get_ports -filter "direction == output" ring_*]
set_output_delay {*}$ring -min 0 [get_ports -filter "direction == output" ring_*]

# TEST PORTS
# clk_scan reaches only the idle inputs of the root muxes in this mode.
set_input_delay {*}$core -max 300 [get_ports {clk_scan scan_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {clk_scan scan_mode scan_en scan_in*}]
set_output_delay {*}$core -max 300 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Scan inputs and outputs carry no functional data, since scan_en is 0 in this
# mode and every scan flop takes its functional input; the chains are timed in
# the scan mode.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

# RESETS
# The reset pins are asynchronous and each feeds only the first register of its
# synchronizer, so they get a bound of one clk_core period instead of a port delay.
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n rst_ring_n}]
# No hold relation exists for an asynchronous pin.
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n rst_ring_n}]

# RESERVED BITS FROM THE PARTITIONS
# The partitions drive the reserved bits of each restored completion header
# ([95:61] of every slot) and of the request header ([63:50]) as 0, so their
# views carry no arcs on those pins. Case analysis states the constant, which
# the partition's own timing view cannot.
set slots [llength [get_pins u_port0/tl_cpl_hdr_valid*]]
set reserved_pins {}
foreach partition {0 1 2 3} {
  for {set slot 0} {$slot < $slots} {incr slot} {
    for {set bit 61} {$bit < 96} {incr bit} {
      lappend reserved_pins u_port$partition/tl_cpl_hdr\[[expr {$slot * 96 + $bit}]\]
    }
  }
  for {set bit 50} {$bit < 64} {incr bit} {
    lappend reserved_pins u_port$partition/tx_hdr\[$bit\]
  }
}
set_case_analysis 0 [get_pins $reserved_pins]

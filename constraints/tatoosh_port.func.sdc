# CLOCKS
create_clock -name clk_core -period 740.7 [get_ports clk_core]

# clk_core gated down to every fourth rising edge by the partition's own
# divider, defined on the kit buffer behind the gate.
create_generated_clock -name clk_ring -source [get_ports clk_core] -edges {1 2 9} [get_pins u_ring_div.u_quarter_buf.u_buf/Y]

set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -setup 89 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_ring}]

# MODE
# Functional mode: the ring-clock mux passes the divided clock.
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

# The tag table SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# TRANSACTION LAYER
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 300 [get_ports -filter "direction == input" tl_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" tl_*]
set_output_delay {*}$core -max 300 [get_ports -filter "direction == output" tl_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" tl_*]

# LINKS FROM THE TOP
# The top keeps its register for every partition port beside the pin, so a
# budget covers its clock-to-output (95 ps), under 40 um of wire, and 120 ps
# of skew between the levels.
set links_in [get_ports {cpl_hdr_valid* cpl_hdr[*] xb_valid xb_slot[*] xb_half xb_data* tx_ready tx_uio_hold div_sync rst_core_n}]
set_input_delay {*}$core -max 250 $links_in
set_input_delay {*}$core -min 0 $links_in

# LINKS TO THE TOP
set links_out [get_ports {cpl_credit* xb_slot_release* tx_valid tx_hdr* tx_data*}]
set_output_delay {*}$core -max 250 $links_out
set_output_delay {*}$core -min 0 $links_out

# RING LINK
# The partition's timing view relates its ring pins to its clk_core pin, since
# clk_ring is made inside it, so the top times the ring link against one core
# period. These budgets keep the partition's side of it within 420 ps.
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 2450 [get_ports {ring_dn_valid ring_dn_data* ring_up_ready rst_ring_n}]
set_input_delay {*}$ring -min 0 [get_ports {ring_dn_valid ring_dn_data* ring_up_ready rst_ring_n}]
set_output_delay {*}$ring -max 2450 [get_ports {ring_up_valid ring_up_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_up_valid ring_up_data*}]

# TEST PORTS
set_input_delay {*}$core -max 250 [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_mode scan_en scan_in*}]
set_output_delay {*}$core -max 250 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Scan inputs and outputs carry no functional data, since scan_en is 0 in this
# mode and every scan flop takes its functional input; the chains are timed in
# the scan mode.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

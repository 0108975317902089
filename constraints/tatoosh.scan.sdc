# CLOCKS
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Shift mode: the root muxes pass clk_scan to every register of both levels and
# the dividers are held, so no divided clock exists.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan flops take scan_in and the clock gates are held open.
set_case_analysis 1 [get_ports scan_en]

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

# EVERY PORT
# clk_core reaches only the idle inputs of the root muxes in this mode.
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

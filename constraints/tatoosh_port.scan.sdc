# CLOCKS
# In shift the top drives clk_scan onto the partition's clk_core pin.
create_clock -name clk_scan -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# MODE
# Shift mode: the ring-clock mux passes the clk_core pin and the divider is held.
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

# The tag table SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# EVERY PORT
set scan [at_mean_arrival clk_scan]
set_input_delay {*}$scan -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$scan -min 0 [all_inputs -no_clocks]
set_output_delay {*}$scan -max 2000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]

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

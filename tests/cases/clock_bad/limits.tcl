# Limits of 1 ps, which no tree meets, and a clock-path slew limit that the constraints do not set.
set insertion_limits {clk_core 1 clk_fab 1 clk_ring 1}
set partition_skew_limit 1
set domain_skew_limit 1
set crossing_skew_limit 1
set_max_transition 1 -clock_path [all_clocks]

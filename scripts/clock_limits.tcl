# CLOCK TREE LIMITS
# Insertion is counted from the top's clk_core pin, so a divided clock's includes its divider. clk_scan has no
# cap. Times in ps.
set insertion_limits {clk_core 640 clk_fab 760 clk_ring 760}
set partition_skew_limit 60
set domain_skew_limit 120
set crossing_skew_limit 120

kind = "block"
kit = "asap7"
cells = 128000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 0.7407

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk_ring"]
modes = ["func"]
period_ns = 2.9628
uncertainty_ns = [0.008, 0.089]

[[timing.clock]]
name = ["clk_scan"]
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

kind = "block"
kit = "asap7"
cells = 70000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 0.7407

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.044]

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

[[timing.port]]
name = ["tl*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["div_sync"]
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.630]
output_ns = [0.0, 1.630]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 4.0

[[goal]]
figure = "bench_fab_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_link_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_req_beats_per_cycle"
min = 0.99

[[goal]]
figure = "bench_hdr_per_cycle_pct"
min = 99.0

[[goal]]
figure = "bench_cpl_latency_max_cycles"
max = 16

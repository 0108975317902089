include = "signoff/tatoosh_port.limits.toml"
design = "designs/tatoosh_port.json"

[files]
synth = "build/tatoosh_port/synth/synth.v"
def = "build/tatoosh_port/layout/final.def"
gds = "build/tatoosh_port/layout/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tatoosh_port.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tatoosh_port.scan.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains; the RTL ties scan_out low"

# PORT BUDGETS
# Both sides of every partition port are registered, and the top keeps its
# register beside the pin. A budget is the top's share of the cycle: its
# clock-to-output or setup, under 40 um of wire, and the skew between levels.
# The ring pins are timed by the top against one core period (see the SDC).
[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cpl_hdr_valid", "cpl_hdr", "xb_valid", "xb_slot", "xb_half", "xb_data", "tx_ready", "tx_uio_hold", "div_sync", "rst_core_n", "scan_mode", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["cpl_credit", "xb_slot_release", "tx_valid", "tx_hdr", "tx_data", "scan_out"]
modes = ["func"]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_*", "rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 2.450]
output_ns = [0.0, 2.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk_core"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 2.000]
output_ns = [0.0, 2.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

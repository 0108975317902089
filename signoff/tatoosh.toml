include = "signoff/tatoosh.limits.toml"
design = "designs/tatoosh.json"

# The partition's views of its routed layout, each corner written in a session of its own.
[vars]
port_views = "build/tatoosh_port/abstract"

[files]
synth = "build/tatoosh/synth/synth.v"
def = "build/tatoosh/layout/final.def"
gds = "build/tatoosh/layout/final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "tatoosh_port"
lef = "$port_views/tatoosh_port.lef"
gds = "build/tatoosh_port/layout/final.gds"
lib = { slow = "$port_views/tatoosh_port_slow.lib", typical = "$port_views/tatoosh_port_typical.lib", fast = "$port_views/tatoosh_port_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/tatoosh.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/tatoosh.scan.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains at both levels; the RTL ties scan_out low"

# PORTS WITHOUT A LOCKED BUDGET
# In functional mode the test ports are timed on clk_core like the transaction
# layers. The reset pins are bounded by a maximum delay instead of a port delay.
[[timing.port]]
name = ["clk_scan", "scan_mode", "scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["clk_core", "rst_core_n", "rst_fab_n", "rst_ring_n"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fab_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the two-register synchronizer of its own domain"

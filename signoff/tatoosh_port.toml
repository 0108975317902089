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

# CONSTANT AND UNREAD PORT BITS
[[allow]]
what = "constant_output"
names = [
  "tl_cpl_hdr[61]", "tl_cpl_hdr[62]", "tl_cpl_hdr[63]", "tl_cpl_hdr[64]", "tl_cpl_hdr[65]", "tl_cpl_hdr[66]",
  "tl_cpl_hdr[67]", "tl_cpl_hdr[68]", "tl_cpl_hdr[69]", "tl_cpl_hdr[70]", "tl_cpl_hdr[71]", "tl_cpl_hdr[72]",
  "tl_cpl_hdr[73]", "tl_cpl_hdr[74]", "tl_cpl_hdr[75]", "tl_cpl_hdr[76]", "tl_cpl_hdr[77]", "tl_cpl_hdr[78]",
  "tl_cpl_hdr[79]", "tl_cpl_hdr[80]", "tl_cpl_hdr[81]", "tl_cpl_hdr[82]", "tl_cpl_hdr[83]", "tl_cpl_hdr[84]",
  "tl_cpl_hdr[85]", "tl_cpl_hdr[86]", "tl_cpl_hdr[87]", "tl_cpl_hdr[88]", "tl_cpl_hdr[89]", "tl_cpl_hdr[90]",
  "tl_cpl_hdr[91]", "tl_cpl_hdr[92]", "tl_cpl_hdr[93]", "tl_cpl_hdr[94]", "tl_cpl_hdr[95]",
  "tl_cpl_hdr[157]", "tl_cpl_hdr[158]", "tl_cpl_hdr[159]", "tl_cpl_hdr[160]", "tl_cpl_hdr[161]",
  "tl_cpl_hdr[162]", "tl_cpl_hdr[163]", "tl_cpl_hdr[164]", "tl_cpl_hdr[165]", "tl_cpl_hdr[166]",
  "tl_cpl_hdr[167]", "tl_cpl_hdr[168]", "tl_cpl_hdr[169]", "tl_cpl_hdr[170]", "tl_cpl_hdr[171]",
  "tl_cpl_hdr[172]", "tl_cpl_hdr[173]", "tl_cpl_hdr[174]", "tl_cpl_hdr[175]", "tl_cpl_hdr[176]",
  "tl_cpl_hdr[177]", "tl_cpl_hdr[178]", "tl_cpl_hdr[179]", "tl_cpl_hdr[180]", "tl_cpl_hdr[181]",
  "tl_cpl_hdr[182]", "tl_cpl_hdr[183]", "tl_cpl_hdr[184]", "tl_cpl_hdr[185]", "tl_cpl_hdr[186]",
  "tl_cpl_hdr[187]", "tl_cpl_hdr[188]", "tl_cpl_hdr[189]", "tl_cpl_hdr[190]", "tl_cpl_hdr[191]",
  "tl_cpl_hdr[253]", "tl_cpl_hdr[254]", "tl_cpl_hdr[255]", "tl_cpl_hdr[256]", "tl_cpl_hdr[257]",
  "tl_cpl_hdr[258]", "tl_cpl_hdr[259]", "tl_cpl_hdr[260]", "tl_cpl_hdr[261]", "tl_cpl_hdr[262]",
  "tl_cpl_hdr[263]", "tl_cpl_hdr[264]", "tl_cpl_hdr[265]", "tl_cpl_hdr[266]", "tl_cpl_hdr[267]",
  "tl_cpl_hdr[268]", "tl_cpl_hdr[269]", "tl_cpl_hdr[270]", "tl_cpl_hdr[271]", "tl_cpl_hdr[272]",
  "tl_cpl_hdr[273]", "tl_cpl_hdr[274]", "tl_cpl_hdr[275]", "tl_cpl_hdr[276]", "tl_cpl_hdr[277]",
  "tl_cpl_hdr[278]", "tl_cpl_hdr[279]", "tl_cpl_hdr[280]", "tl_cpl_hdr[281]", "tl_cpl_hdr[282]",
  "tl_cpl_hdr[283]", "tl_cpl_hdr[284]", "tl_cpl_hdr[285]", "tl_cpl_hdr[286]", "tl_cpl_hdr[287]",
  "tl_cpl_hdr[349]", "tl_cpl_hdr[350]", "tl_cpl_hdr[351]", "tl_cpl_hdr[352]", "tl_cpl_hdr[353]",
  "tl_cpl_hdr[354]", "tl_cpl_hdr[355]", "tl_cpl_hdr[356]", "tl_cpl_hdr[357]", "tl_cpl_hdr[358]",
  "tl_cpl_hdr[359]", "tl_cpl_hdr[360]", "tl_cpl_hdr[361]", "tl_cpl_hdr[362]", "tl_cpl_hdr[363]",
  "tl_cpl_hdr[364]", "tl_cpl_hdr[365]", "tl_cpl_hdr[366]", "tl_cpl_hdr[367]", "tl_cpl_hdr[368]",
  "tl_cpl_hdr[369]", "tl_cpl_hdr[370]", "tl_cpl_hdr[371]", "tl_cpl_hdr[372]", "tl_cpl_hdr[373]",
  "tl_cpl_hdr[374]", "tl_cpl_hdr[375]", "tl_cpl_hdr[376]", "tl_cpl_hdr[377]", "tl_cpl_hdr[378]",
  "tl_cpl_hdr[379]", "tl_cpl_hdr[380]", "tl_cpl_hdr[381]", "tl_cpl_hdr[382]", "tl_cpl_hdr[383]"
]
reason = "reserved bits [95:61] of each completion header slot on the link, driven as 0 as the interface note states"

[[allow]]
what = "constant_output"
names = [
  "tx_hdr[44]", "tx_hdr[45]", "tx_hdr[46]", "tx_hdr[47]", "tx_hdr[50]", "tx_hdr[51]", "tx_hdr[52]",
  "tx_hdr[53]", "tx_hdr[54]", "tx_hdr[55]", "tx_hdr[56]", "tx_hdr[57]", "tx_hdr[58]", "tx_hdr[59]",
  "tx_hdr[60]", "tx_hdr[61]", "tx_hdr[62]", "tx_hdr[63]"
]
reason = "request header bits that the top sets (source partition [45:44], epoch [47:46]) and the reserved bits [63:50], driven as 0 by the partition"

[[allow]]
what = "unread_input"
names = [
  "ring_dn_data[48]", "ring_dn_data[49]", "ring_dn_data[50]", "ring_dn_data[51]", "ring_dn_data[56]",
  "ring_dn_data[57]", "ring_dn_data[58]", "ring_dn_data[59]", "ring_dn_data[60]", "ring_dn_data[61]",
  "ring_dn_data[62]", "ring_dn_data[63]"
]
reason = "destination node [63:56] and unit [51:48] of a ring packet: the hub has already routed the packet to this partition"

[[allow]]
what = "unread_input"
names = [
  "tl_req_hdr[44]", "tl_req_hdr[45]", "tl_req_hdr[46]", "tl_req_hdr[47]", "tl_req_hdr[48]", "tl_req_hdr[49]",
  "tl_req_hdr[50]", "tl_req_hdr[51]", "tl_req_hdr[52]", "tl_req_hdr[53]", "tl_req_hdr[54]", "tl_req_hdr[55]",
  "tl_req_hdr[56]", "tl_req_hdr[57]", "tl_req_hdr[58]", "tl_req_hdr[59]", "tl_req_hdr[60]", "tl_req_hdr[61]",
  "tl_req_hdr[62]", "tl_req_hdr[63]"
]
reason = "request header bits that the transaction layer leaves to the top (source partition, epoch), the beat marks that the partition makes itself, and the reserved bits [63:50]"

# POWER FEED POINTS (generated by scripts/feed_points.py; do not edit)
# M6 under the top's M7 straps, at u_port0's place in the top
[power]
sources.VDD = [["M6", 205.956, 158.577], ["M6", 205.956, 153.177], ["M6", 205.956, 147.777], ["M6", 205.956, 142.377], ["M6", 205.956, 136.977], ["M6", 205.956, 131.577], ["M6", 205.956, 126.177], ["M6", 205.956, 120.777], ["M6", 205.956, 115.377], ["M6", 205.956, 109.977], ["M6", 205.956, 104.577], ["M6", 205.956, 99.177], ["M6", 205.956, 93.777], ["M6", 205.956, 88.377], ["M6", 205.956, 82.977], ["M6", 205.956, 77.577], ["M6", 205.956, 72.177], ["M6", 205.956, 66.777], ["M6", 205.956, 61.377], ["M6", 205.956, 55.977], ["M6", 205.956, 50.577], ["M6", 205.956, 45.177], ["M6", 205.956, 39.777], ["M6", 205.956, 34.377], ["M6", 205.956, 28.977], ["M6", 205.956, 23.577], ["M6", 205.956, 18.177], ["M6", 205.956, 12.777], ["M6", 205.956, 7.377], ["M6", 205.956, 1.977], ["M6", 199.200, 158.577], ["M6", 199.200, 153.177], ["M6", 199.200, 147.777], ["M6", 199.200, 142.377], ["M6", 199.200, 136.977], ["M6", 199.200, 131.577], ["M6", 199.200, 126.177], ["M6", 199.200, 120.777], ["M6", 199.200, 115.377], ["M6", 199.200, 109.977], ["M6", 199.200, 104.577], ["M6", 199.200, 99.177], ["M6", 199.200, 93.777], ["M6", 199.200, 88.377], ["M6", 199.200, 82.977], ["M6", 199.200, 77.577], ["M6", 199.200, 72.177], ["M6", 199.200, 66.777], ["M6", 199.200, 61.377], ["M6", 199.200, 55.977], ["M6", 199.200, 50.577], ["M6", 199.200, 45.177], ["M6", 199.200, 39.777], ["M6", 199.200, 34.377], ["M6", 199.200, 28.977], ["M6", 199.200, 23.577], ["M6", 199.200, 18.177], ["M6", 199.200, 12.777], ["M6", 199.200, 7.377], ["M6", 199.200, 1.977], ["M6", 177.600, 158.577], ["M6", 177.600, 153.177], ["M6", 177.600, 147.777], ["M6", 177.600, 142.377], ["M6", 177.600, 136.977], ["M6", 177.600, 131.577], ["M6", 177.600, 126.177], ["M6", 177.600, 120.777], ["M6", 177.600, 115.377], ["M6", 177.600, 109.977], ["M6", 177.600, 104.577], ["M6", 177.600, 99.177], ["M6", 177.600, 93.777], ["M6", 177.600, 88.377], ["M6", 177.600, 82.977], ["M6", 177.600, 77.577], ["M6", 177.600, 72.177], ["M6", 177.600, 66.777], ["M6", 177.600, 61.377], ["M6", 177.600, 55.977], ["M6", 177.600, 50.577], ["M6", 177.600, 45.177], ["M6", 177.600, 39.777], ["M6", 177.600, 34.377], ["M6", 177.600, 28.977], ["M6", 177.600, 23.577], ["M6", 177.600, 18.177], ["M6", 177.600, 12.777], ["M6", 177.600, 7.377], ["M6", 177.600, 1.977], ["M6", 156.000, 158.577], ["M6", 156.000, 153.177], ["M6", 156.000, 147.777], ["M6", 156.000, 142.377], ["M6", 156.000, 136.977], ["M6", 156.000, 131.577], ["M6", 156.000, 126.177], ["M6", 156.000, 120.777], ["M6", 156.000, 115.377], ["M6", 156.000, 109.977], ["M6", 156.000, 104.577], ["M6", 156.000, 99.177], ["M6", 156.000, 93.777], ["M6", 156.000, 88.377], ["M6", 156.000, 82.977], ["M6", 156.000, 77.577], ["M6", 156.000, 72.177], ["M6", 156.000, 66.777], ["M6", 156.000, 61.377], ["M6", 156.000, 55.977], ["M6", 156.000, 50.577], ["M6", 156.000, 45.177], ["M6", 156.000, 39.777], ["M6", 156.000, 34.377], ["M6", 156.000, 28.977], ["M6", 156.000, 23.577], ["M6", 156.000, 18.177], ["M6", 156.000, 12.777], ["M6", 156.000, 7.377], ["M6", 156.000, 1.977], ["M6", 134.400, 158.577], ["M6", 134.400, 153.177], ["M6", 134.400, 147.777], ["M6", 134.400, 142.377], ["M6", 134.400, 136.977], ["M6", 134.400, 131.577], ["M6", 134.400, 126.177], ["M6", 134.400, 120.777], ["M6", 134.400, 115.377], ["M6", 134.400, 109.977], ["M6", 134.400, 104.577], ["M6", 134.400, 99.177], ["M6", 134.400, 93.777], ["M6", 134.400, 88.377], ["M6", 134.400, 82.977], ["M6", 134.400, 77.577], ["M6", 134.400, 72.177], ["M6", 134.400, 66.777], ["M6", 134.400, 61.377], ["M6", 134.400, 55.977], ["M6", 134.400, 50.577], ["M6", 134.400, 45.177], ["M6", 134.400, 39.777], ["M6", 134.400, 34.377], ["M6", 134.400, 28.977], ["M6", 134.400, 23.577], ["M6", 134.400, 18.177], ["M6", 134.400, 12.777], ["M6", 134.400, 7.377], ["M6", 134.400, 1.977], ["M6", 112.800, 158.577], ["M6", 112.800, 153.177], ["M6", 112.800, 147.777], ["M6", 112.800, 142.377], ["M6", 112.800, 136.977], ["M6", 112.800, 131.577], ["M6", 112.800, 126.177], ["M6", 112.800, 120.777], ["M6", 112.800, 115.377], ["M6", 112.800, 109.977], ["M6", 112.800, 104.577], ["M6", 112.800, 99.177], ["M6", 112.800, 93.777], ["M6", 112.800, 88.377], ["M6", 112.800, 82.977], ["M6", 112.800, 77.577], ["M6", 112.800, 72.177], ["M6", 112.800, 66.777], ["M6", 112.800, 61.377], ["M6", 112.800, 55.977], ["M6", 112.800, 50.577], ["M6", 112.800, 45.177], ["M6", 112.800, 39.777], ["M6", 112.800, 34.377], ["M6", 112.800, 28.977], ["M6", 112.800, 23.577], ["M6", 112.800, 18.177], ["M6", 112.800, 12.777], ["M6", 112.800, 7.377], ["M6", 112.800, 1.977], ["M6", 91.200, 158.577], ["M6", 91.200, 153.177], ["M6", 91.200, 147.777], ["M6", 91.200, 142.377], ["M6", 91.200, 136.977], ["M6", 91.200, 131.577], ["M6", 91.200, 126.177], ["M6", 91.200, 120.777], ["M6", 91.200, 115.377], ["M6", 91.200, 109.977], ["M6", 91.200, 104.577], ["M6", 91.200, 99.177], ["M6", 91.200, 93.777], ["M6", 91.200, 88.377], ["M6", 91.200, 82.977], ["M6", 91.200, 77.577], ["M6", 91.200, 72.177], ["M6", 91.200, 66.777], ["M6", 91.200, 61.377], ["M6", 91.200, 55.977], ["M6", 91.200, 50.577], ["M6", 91.200, 45.177], ["M6", 91.200, 39.777], ["M6", 91.200, 34.377], ["M6", 91.200, 28.977], ["M6", 91.200, 23.577], ["M6", 91.200, 18.177], ["M6", 91.200, 12.777], ["M6", 91.200, 7.377], ["M6", 91.200, 1.977], ["M6", 69.600, 158.577], ["M6", 69.600, 153.177], ["M6", 69.600, 147.777], ["M6", 69.600, 142.377], ["M6", 69.600, 136.977], ["M6", 69.600, 131.577], ["M6", 69.600, 126.177], ["M6", 69.600, 120.777], ["M6", 69.600, 115.377], ["M6", 69.600, 109.977], ["M6", 69.600, 104.577], ["M6", 69.600, 99.177], ["M6", 69.600, 93.777], ["M6", 69.600, 88.377], ["M6", 69.600, 82.977], ["M6", 69.600, 77.577], ["M6", 69.600, 72.177], ["M6", 69.600, 66.777], ["M6", 69.600, 61.377], ["M6", 69.600, 55.977], ["M6", 69.600, 50.577], ["M6", 69.600, 45.177], ["M6", 69.600, 39.777], ["M6", 69.600, 34.377], ["M6", 69.600, 28.977], ["M6", 69.600, 23.577], ["M6", 69.600, 18.177], ["M6", 69.600, 12.777], ["M6", 69.600, 7.377], ["M6", 69.600, 1.977], ["M6", 48.000, 158.577], ["M6", 48.000, 153.177], ["M6", 48.000, 147.777], ["M6", 48.000, 142.377], ["M6", 48.000, 136.977], ["M6", 48.000, 131.577], ["M6", 48.000, 126.177], ["M6", 48.000, 120.777], ["M6", 48.000, 115.377], ["M6", 48.000, 109.977], ["M6", 48.000, 104.577], ["M6", 48.000, 99.177], ["M6", 48.000, 93.777], ["M6", 48.000, 88.377], ["M6", 48.000, 82.977], ["M6", 48.000, 77.577], ["M6", 48.000, 72.177], ["M6", 48.000, 66.777], ["M6", 48.000, 61.377], ["M6", 48.000, 55.977], ["M6", 48.000, 50.577], ["M6", 48.000, 45.177], ["M6", 48.000, 39.777], ["M6", 48.000, 34.377], ["M6", 48.000, 28.977], ["M6", 48.000, 23.577], ["M6", 48.000, 18.177], ["M6", 48.000, 12.777], ["M6", 48.000, 7.377], ["M6", 48.000, 1.977], ["M6", 26.400, 158.577], ["M6", 26.400, 153.177], ["M6", 26.400, 147.777], ["M6", 26.400, 142.377], ["M6", 26.400, 136.977], ["M6", 26.400, 131.577], ["M6", 26.400, 126.177], ["M6", 26.400, 120.777], ["M6", 26.400, 115.377], ["M6", 26.400, 109.977], ["M6", 26.400, 104.577], ["M6", 26.400, 99.177], ["M6", 26.400, 93.777], ["M6", 26.400, 88.377], ["M6", 26.400, 82.977], ["M6", 26.400, 77.577], ["M6", 26.400, 72.177], ["M6", 26.400, 66.777], ["M6", 26.400, 61.377], ["M6", 26.400, 55.977], ["M6", 26.400, 50.577], ["M6", 26.400, 45.177], ["M6", 26.400, 39.777], ["M6", 26.400, 34.377], ["M6", 26.400, 28.977], ["M6", 26.400, 23.577], ["M6", 26.400, 18.177], ["M6", 26.400, 12.777], ["M6", 26.400, 7.377], ["M6", 26.400, 1.977], ["M6", 4.800, 158.577], ["M6", 4.800, 153.177], ["M6", 4.800, 147.777], ["M6", 4.800, 142.377], ["M6", 4.800, 136.977], ["M6", 4.800, 131.577], ["M6", 4.800, 126.177], ["M6", 4.800, 120.777], ["M6", 4.800, 115.377], ["M6", 4.800, 109.977], ["M6", 4.800, 104.577], ["M6", 4.800, 99.177], ["M6", 4.800, 93.777], ["M6", 4.800, 88.377], ["M6", 4.800, 82.977], ["M6", 4.800, 77.577], ["M6", 4.800, 72.177], ["M6", 4.800, 66.777], ["M6", 4.800, 61.377], ["M6", 4.800, 55.977], ["M6", 4.800, 50.577], ["M6", 4.800, 45.177], ["M6", 4.800, 39.777], ["M6", 4.800, 34.377], ["M6", 4.800, 28.977], ["M6", 4.800, 23.577], ["M6", 4.800, 18.177], ["M6", 4.800, 12.777], ["M6", 4.800, 7.377], ["M6", 4.800, 1.977]]
sources.VSS = [["M6", 205.156, 158.193], ["M6", 205.156, 152.793], ["M6", 205.156, 147.393], ["M6", 205.156, 141.993], ["M6", 205.156, 136.593], ["M6", 205.156, 131.193], ["M6", 205.156, 125.793], ["M6", 205.156, 120.393], ["M6", 205.156, 114.993], ["M6", 205.156, 109.593], ["M6", 205.156, 104.193], ["M6", 205.156, 98.793], ["M6", 205.156, 93.393], ["M6", 205.156, 87.993], ["M6", 205.156, 82.593], ["M6", 205.156, 77.193], ["M6", 205.156, 71.793], ["M6", 205.156, 66.393], ["M6", 205.156, 60.993], ["M6", 205.156, 55.593], ["M6", 205.156, 50.193], ["M6", 205.156, 44.793], ["M6", 205.156, 39.393], ["M6", 205.156, 33.993], ["M6", 205.156, 28.593], ["M6", 205.156, 23.193], ["M6", 205.156, 17.793], ["M6", 205.156, 12.393], ["M6", 205.156, 6.993], ["M6", 205.156, 1.593], ["M6", 198.400, 158.193], ["M6", 198.400, 152.793], ["M6", 198.400, 147.393], ["M6", 198.400, 141.993], ["M6", 198.400, 136.593], ["M6", 198.400, 131.193], ["M6", 198.400, 125.793], ["M6", 198.400, 120.393], ["M6", 198.400, 114.993], ["M6", 198.400, 109.593], ["M6", 198.400, 104.193], ["M6", 198.400, 98.793], ["M6", 198.400, 93.393], ["M6", 198.400, 87.993], ["M6", 198.400, 82.593], ["M6", 198.400, 77.193], ["M6", 198.400, 71.793], ["M6", 198.400, 66.393], ["M6", 198.400, 60.993], ["M6", 198.400, 55.593], ["M6", 198.400, 50.193], ["M6", 198.400, 44.793], ["M6", 198.400, 39.393], ["M6", 198.400, 33.993], ["M6", 198.400, 28.593], ["M6", 198.400, 23.193], ["M6", 198.400, 17.793], ["M6", 198.400, 12.393], ["M6", 198.400, 6.993], ["M6", 198.400, 1.593], ["M6", 176.800, 158.193], ["M6", 176.800, 152.793], ["M6", 176.800, 147.393], ["M6", 176.800, 141.993], ["M6", 176.800, 136.593], ["M6", 176.800, 131.193], ["M6", 176.800, 125.793], ["M6", 176.800, 120.393], ["M6", 176.800, 114.993], ["M6", 176.800, 109.593], ["M6", 176.800, 104.193], ["M6", 176.800, 98.793], ["M6", 176.800, 93.393], ["M6", 176.800, 87.993], ["M6", 176.800, 82.593], ["M6", 176.800, 77.193], ["M6", 176.800, 71.793], ["M6", 176.800, 66.393], ["M6", 176.800, 60.993], ["M6", 176.800, 55.593], ["M6", 176.800, 50.193], ["M6", 176.800, 44.793], ["M6", 176.800, 39.393], ["M6", 176.800, 33.993], ["M6", 176.800, 28.593], ["M6", 176.800, 23.193], ["M6", 176.800, 17.793], ["M6", 176.800, 12.393], ["M6", 176.800, 6.993], ["M6", 176.800, 1.593], ["M6", 155.200, 158.193], ["M6", 155.200, 152.793], ["M6", 155.200, 147.393], ["M6", 155.200, 141.993], ["M6", 155.200, 136.593], ["M6", 155.200, 131.193], ["M6", 155.200, 125.793], ["M6", 155.200, 120.393], ["M6", 155.200, 114.993], ["M6", 155.200, 109.593], ["M6", 155.200, 104.193], ["M6", 155.200, 98.793], ["M6", 155.200, 93.393], ["M6", 155.200, 87.993], ["M6", 155.200, 82.593], ["M6", 155.200, 77.193], ["M6", 155.200, 71.793], ["M6", 155.200, 66.393], ["M6", 155.200, 60.993], ["M6", 155.200, 55.593], ["M6", 155.200, 50.193], ["M6", 155.200, 44.793], ["M6", 155.200, 39.393], ["M6", 155.200, 33.993], ["M6", 155.200, 28.593], ["M6", 155.200, 23.193], ["M6", 155.200, 17.793], ["M6", 155.200, 12.393], ["M6", 155.200, 6.993], ["M6", 155.200, 1.593], ["M6", 133.600, 158.193], ["M6", 133.600, 152.793], ["M6", 133.600, 147.393], ["M6", 133.600, 141.993], ["M6", 133.600, 136.593], ["M6", 133.600, 131.193], ["M6", 133.600, 125.793], ["M6", 133.600, 120.393], ["M6", 133.600, 114.993], ["M6", 133.600, 109.593], ["M6", 133.600, 104.193], ["M6", 133.600, 98.793], ["M6", 133.600, 93.393], ["M6", 133.600, 87.993], ["M6", 133.600, 82.593], ["M6", 133.600, 77.193], ["M6", 133.600, 71.793], ["M6", 133.600, 66.393], ["M6", 133.600, 60.993], ["M6", 133.600, 55.593], ["M6", 133.600, 50.193], ["M6", 133.600, 44.793], ["M6", 133.600, 39.393], ["M6", 133.600, 33.993], ["M6", 133.600, 28.593], ["M6", 133.600, 23.193], ["M6", 133.600, 17.793], ["M6", 133.600, 12.393], ["M6", 133.600, 6.993], ["M6", 133.600, 1.593], ["M6", 112.000, 158.193], ["M6", 112.000, 152.793], ["M6", 112.000, 147.393], ["M6", 112.000, 141.993], ["M6", 112.000, 136.593], ["M6", 112.000, 131.193], ["M6", 112.000, 125.793], ["M6", 112.000, 120.393], ["M6", 112.000, 114.993], ["M6", 112.000, 109.593], ["M6", 112.000, 104.193], ["M6", 112.000, 98.793], ["M6", 112.000, 93.393], ["M6", 112.000, 87.993], ["M6", 112.000, 82.593], ["M6", 112.000, 77.193], ["M6", 112.000, 71.793], ["M6", 112.000, 66.393], ["M6", 112.000, 60.993], ["M6", 112.000, 55.593], ["M6", 112.000, 50.193], ["M6", 112.000, 44.793], ["M6", 112.000, 39.393], ["M6", 112.000, 33.993], ["M6", 112.000, 28.593], ["M6", 112.000, 23.193], ["M6", 112.000, 17.793], ["M6", 112.000, 12.393], ["M6", 112.000, 6.993], ["M6", 112.000, 1.593], ["M6", 90.400, 158.193], ["M6", 90.400, 152.793], ["M6", 90.400, 147.393], ["M6", 90.400, 141.993], ["M6", 90.400, 136.593], ["M6", 90.400, 131.193], ["M6", 90.400, 125.793], ["M6", 90.400, 120.393], ["M6", 90.400, 114.993], ["M6", 90.400, 109.593], ["M6", 90.400, 104.193], ["M6", 90.400, 98.793], ["M6", 90.400, 93.393], ["M6", 90.400, 87.993], ["M6", 90.400, 82.593], ["M6", 90.400, 77.193], ["M6", 90.400, 71.793], ["M6", 90.400, 66.393], ["M6", 90.400, 60.993], ["M6", 90.400, 55.593], ["M6", 90.400, 50.193], ["M6", 90.400, 44.793], ["M6", 90.400, 39.393], ["M6", 90.400, 33.993], ["M6", 90.400, 28.593], ["M6", 90.400, 23.193], ["M6", 90.400, 17.793], ["M6", 90.400, 12.393], ["M6", 90.400, 6.993], ["M6", 90.400, 1.593], ["M6", 68.800, 158.193], ["M6", 68.800, 152.793], ["M6", 68.800, 147.393], ["M6", 68.800, 141.993], ["M6", 68.800, 136.593], ["M6", 68.800, 131.193], ["M6", 68.800, 125.793], ["M6", 68.800, 120.393], ["M6", 68.800, 114.993], ["M6", 68.800, 109.593], ["M6", 68.800, 104.193], ["M6", 68.800, 98.793], ["M6", 68.800, 93.393], ["M6", 68.800, 87.993], ["M6", 68.800, 82.593], ["M6", 68.800, 77.193], ["M6", 68.800, 71.793], ["M6", 68.800, 66.393], ["M6", 68.800, 60.993], ["M6", 68.800, 55.593], ["M6", 68.800, 50.193], ["M6", 68.800, 44.793], ["M6", 68.800, 39.393], ["M6", 68.800, 33.993], ["M6", 68.800, 28.593], ["M6", 68.800, 23.193], ["M6", 68.800, 17.793], ["M6", 68.800, 12.393], ["M6", 68.800, 6.993], ["M6", 68.800, 1.593], ["M6", 47.200, 158.193], ["M6", 47.200, 152.793], ["M6", 47.200, 147.393], ["M6", 47.200, 141.993], ["M6", 47.200, 136.593], ["M6", 47.200, 131.193], ["M6", 47.200, 125.793], ["M6", 47.200, 120.393], ["M6", 47.200, 114.993], ["M6", 47.200, 109.593], ["M6", 47.200, 104.193], ["M6", 47.200, 98.793], ["M6", 47.200, 93.393], ["M6", 47.200, 87.993], ["M6", 47.200, 82.593], ["M6", 47.200, 77.193], ["M6", 47.200, 71.793], ["M6", 47.200, 66.393], ["M6", 47.200, 60.993], ["M6", 47.200, 55.593], ["M6", 47.200, 50.193], ["M6", 47.200, 44.793], ["M6", 47.200, 39.393], ["M6", 47.200, 33.993], ["M6", 47.200, 28.593], ["M6", 47.200, 23.193], ["M6", 47.200, 17.793], ["M6", 47.200, 12.393], ["M6", 47.200, 6.993], ["M6", 47.200, 1.593], ["M6", 25.600, 158.193], ["M6", 25.600, 152.793], ["M6", 25.600, 147.393], ["M6", 25.600, 141.993], ["M6", 25.600, 136.593], ["M6", 25.600, 131.193], ["M6", 25.600, 125.793], ["M6", 25.600, 120.393], ["M6", 25.600, 114.993], ["M6", 25.600, 109.593], ["M6", 25.600, 104.193], ["M6", 25.600, 98.793], ["M6", 25.600, 93.393], ["M6", 25.600, 87.993], ["M6", 25.600, 82.593], ["M6", 25.600, 77.193], ["M6", 25.600, 71.793], ["M6", 25.600, 66.393], ["M6", 25.600, 60.993], ["M6", 25.600, 55.593], ["M6", 25.600, 50.193], ["M6", 25.600, 44.793], ["M6", 25.600, 39.393], ["M6", 25.600, 33.993], ["M6", 25.600, 28.593], ["M6", 25.600, 23.193], ["M6", 25.600, 17.793], ["M6", 25.600, 12.393], ["M6", 25.600, 6.993], ["M6", 25.600, 1.593], ["M6", 4.000, 158.193], ["M6", 4.000, 152.793], ["M6", 4.000, 147.393], ["M6", 4.000, 141.993], ["M6", 4.000, 136.593], ["M6", 4.000, 131.193], ["M6", 4.000, 125.793], ["M6", 4.000, 120.393], ["M6", 4.000, 114.993], ["M6", 4.000, 109.593], ["M6", 4.000, 104.193], ["M6", 4.000, 98.793], ["M6", 4.000, 93.393], ["M6", 4.000, 87.993], ["M6", 4.000, 82.593], ["M6", 4.000, 77.193], ["M6", 4.000, 71.793], ["M6", 4.000, 66.393], ["M6", 4.000, 60.993], ["M6", 4.000, 55.593], ["M6", 4.000, 50.193], ["M6", 4.000, 44.793], ["M6", 4.000, 39.393], ["M6", 4.000, 33.993], ["M6", 4.000, 28.593], ["M6", 4.000, 23.193], ["M6", 4.000, 17.793], ["M6", 4.000, 12.393], ["M6", 4.000, 6.993], ["M6", 4.000, 1.593]]
# END OF POWER FEED POINTS

# Sign-off configuration of ktf
include = "signoff/ktf.limits.toml"
design = "design.json"
patience = 4.0

# The flow's routed layout (variant base), the final one
[vars]
variant = "base"

[files]
synth = "build/flow/work/results/asap7/ktf/base/1_2_yosys.v"
odb = "build/flow/work/results/asap7/ktf/$variant/6_final.odb"
gds = "build/flow/work/results/asap7/ktf/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/ktf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ktf_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tests/models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin clears the first two stages of its domain's synchronizer, whose two plain stages pass both edges on to the logic, and axi_rst_n also feeds the core's plain two-flop synchronizer of it; no other register takes a pin"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives each reset pin directly between shift cycles"

# Scan ports in functional mode, where scan_en holds every flop on its functional input. They
# carry no functional data, and take the tightest budget of their clock's interfaces.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]",
        "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["scan_in[8]", "scan_out[8]"]
modes = ["func"]
input_ns = [0.0, 0.950]
output_ns = [0.0, 0.950]

# Outputs that the interface fixes: every AXI response is OKAY, and bits 235 to 228 of the
# track link are zero in head, tail and end-of-event beats alike
[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp", "trk_data[228]", "trk_data[229]", "trk_data[230]", "trk_data[231]", "trk_data[232]", "trk_data[233]", "trk_data[234]", "trk_data[235]"]
reason = "the AXI responses are always OKAY, and trk_data[235:228] lies in a zero field of every beat type"

# Inputs that the interface leaves unused: the byte offset of an AXI address, write data above
# the widest register field of 18 bits with its byte enable, and the zero field of a seed beat
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]",
         "axil_wdata[18]", "axil_wdata[19]", "axil_wdata[20]", "axil_wdata[21]", "axil_wdata[22]", "axil_wdata[23]", "axil_wdata[24]", "axil_wdata[25]", "axil_wdata[26]", "axil_wdata[27]", "axil_wdata[28]", "axil_wdata[29]", "axil_wdata[30]", "axil_wdata[31]",
         "axil_wstrb[3]",
         "seed_data[234]", "seed_data[235]", "seed_data[236]", "seed_data[237]", "seed_data[238]", "seed_data[239]", "seed_data[240]", "seed_data[241]", "seed_data[242]", "seed_data[243]", "seed_data[244]", "seed_data[245]", "seed_data[246]", "seed_data[247]", "seed_data[248]", "seed_data[249]", "seed_data[250]", "seed_data[251]", "seed_data[252]", "seed_data[253]"]
reason = "the slave decodes address bits 11 to 2, no register field reaches write-data bit 18, and seed_data[253:234] is a zero field"

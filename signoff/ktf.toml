# Sign-off configuration of ktf
include = "signoff/ktf.limits.toml"
design = "design.json"
patience = 4.0

[files]
synth = "build/flow/work/results/asap7/ktf/base/1_2_yosys.v"
odb = "build/flow/work/results/asap7/ktf/base/6_final.odb"
gds = "build/flow/work/results/asap7/ktf/base/6_final.gds"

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
reason = "each reset asserts at once and is released through its domain's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both synchronizers, so the tester drives each reset pin directly between shift cycles"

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

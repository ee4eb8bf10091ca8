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

include = "signoff/pinner_oht.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pinner_oht.v"
def = "build/flow/results/asap7/pinner_oht/base/6_final.def"
gds = "build/flow/results/asap7/pinner_oht/base/6_final.gds"

# SRAM models with plain writes
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Drive and load at every port; budgets for ports the locked limits leave open
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

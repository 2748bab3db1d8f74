# Sign-off configuration of the dwb block; the limits come from the specification.
include = "signoff/dwb.limits.toml"
design = "design.json"

[files]
synth = "build/dwb/synth/dwb.v"
def = "build/dwb/final/dwb.def"
gds = "build/dwb/final/dwb.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dwb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dwb_shift.sdc"]

# Memories, with our own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan is stitched by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched by the layout flow"

[power]
workload = "test=workload"

# Port environment of the NPU top, in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Functional ports in shift mode keep the tester's 4 ns
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

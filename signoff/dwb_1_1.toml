# Sign-off configuration of release 1.1 of the dwb block: the functional ECO
# on release 1.0's final database. The limits are the same as release 1.0's.
include = ["signoff/dwb.limits.toml", "$bump_map"]
design = "eco/design.json"

# Build folder of the layout (signoff run ... -D build=build/other)
[vars]
build = "build/dwb"
bump_map = "signoff/dwb_bumps.toml"

[files]
synth = "$build/eco-1.1-synth/dwb.v"
def = "$build/eco-1.1/dwb.def"
gds = "$build/eco-1.1/dwb.gds"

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

# Feed points of the static IR-drop analysis come from an include file that
# scripts/ir_sources.py writes: bumps on a 100 um grid at one phase against
# the die (VSS offset by half a pitch), each landing on the M9 straps of its
# net under a 20 um pad. The committed file holds the worst phase found
# (runs/bump_phases.rst); -D bump_map=FILE runs another.

# No power.macro_mw: the workload's Liberty power of every macro already
# exceeds the estimates of 3 mW for each 256x64 and 2 mW for each 128x64
# macro (runs/first_ir.rst), so nothing is added

# Scan inputs in the functional mode
# scan_en = 0 deselects them at each chain's first flop, so they have no
# budget of their own; the functional SDC gives them a nominal 100 ps.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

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

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, sampled by two flops in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.u_apb.command_request", "u_cmd_cdc.u_apb.status_acknowledge", "u_cmd_cdc.u_core.command_acknowledge", "u_cmd_cdc.u_core.queue_free_gray", "u_cmd_cdc.u_core.status_request"]
reason = "four-phase request and acknowledge of the command and status transfers, and the Gray-coded free entries"

[[crossing]]
scheme = "reset"
from = ["u_cmd_cdc.u_core.core_active"]
reason = "the core's reset state, synchronized into the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.u_apb.command_descriptor"]
to = ["u_cmd_cdc.u_core.job_descriptor"]
reason = "held while the command request is high; captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.u_core.command_refused_full"]
to = ["u_cmd_cdc.u_apb.doorbell_refused_full"]
reason = "held with the command acknowledge; read on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.u_core.status_jobs", "u_cmd_cdc.u_core.status_tlast_error", "u_cmd_cdc.u_core.status_cycles", "u_cmd_cdc.u_core.status_stalls"]
to = ["u_cmd_cdc.u_apb.report_jobs", "u_cmd_cdc.u_apb.report_tlast_error", "u_cmd_cdc.u_apb.report_cycles", "u_cmd_cdc.u_apb.report_stalls"]
reason = "status held while the status request is high; captured on the synchronized request"

# What the ECO keeps of release 1.0
# The exceptions are the gates of release 1.0's read-data multiplexer that
# no longer drive anything once apb_prdata takes the copied cones, which the
# ECO stage removes and lists in reports/removed_cells.txt.
[frozen]
start = "$build/eco/dwb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_087298_", "_087303_", "_088997_", "_088998_", "_089000_", "_089001_",
    "_089002_", "_089004_", "_089006_", "_089008_", "_089009_", "_089010_",
    "_089011_", "_089012_", "_089013_", "_089014_", "_089015_", "_089021_",
    "_089022_", "_089023_", "_089048_", "_089049_", "_089050_", "_089051_",
    "_089052_", "_089053_", "_089054_", "_089055_", "_089056_", "_089057_",
    "_089058_", "_089059_", "_089060_", "_089061_", "_089062_", "_089063_",
    "_089064_", "_089065_", "_089066_", "_089067_", "_089068_", "_089069_",
    "_089070_", "_089071_", "_089072_", "_089073_", "_089074_", "_089075_",
    "_089076_", "_089077_", "_089078_", "_089079_", "_089080_", "_089081_",
    "_089082_", "_089083_", "_089084_", "_089085_", "_089086_", "_089087_",
    "_089088_", "_089089_", "_089090_", "_089091_", "_089092_", "_089093_",
    "_089094_", "_089095_", "_089096_", "_089097_", "_089098_", "_089099_",
    "_089100_", "_089101_", "_089102_", "_089103_", "_089104_", "_089105_",
    "_089106_", "_089107_", "_089108_", "rebuffer12026", "rebuffer3948", "rebuffer4436",
    "rebuffer4437",
]
reason = "release 1.1 is a functional ECO on release 1.0's final database; the listed cells are the dead gates of the old read-data cones"

# Targets of the ECO (Leven-DWB specification, section Release 1.1 by
# functional ECO)
[[goal]]
figure = "cells_added"
max = 1300

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2000

# Sign-off configuration of release 1.3 of the dwb block: release 1.2's change
# as new cells on release 1.1's database. The limits are the same as release 1.0's.
include = ["signoff/dwb.limits.toml", "$bump_map"]
design = "eco/design-1.3.json"

# Build folder of the layout (signoff run ... -D build=build/other)
[vars]
build = "build/dwb"
bump_map = "signoff/dwb_bumps.toml"

[files]
synth = "$build/eco-1.3-synth/dwb.v"
def = "$build/eco-1.3/dwb.def"
gds = "$build/eco-1.3/dwb.gds"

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

# What the ECO keeps of release 1.1
# Existing cells keep their places and sizes, and the supply grid's layers
# above M7 do not change. The exceptions are the gates of the old cones of
# the changed registers that no longer drive anything, which the ECO stage
# removes and lists in reports/removed_cells.txt.
[frozen]
start = "$build/eco-1.1/dwb.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
layers = ["V7", "M8", "V8", "M9"]
except = [
    "_125970_", "eco11__089326_", "eco11__089330_", "eco11__126785_", "eco11__126786_", "eco11__126787_",
    "eco11__126807_", "eco11__126808_", "eco11__126809_", "eco11__126810_", "eco11__126811_",
]
reason = "release 1.3 makes release 1.2's change with new cells on release 1.1's final database; the listed cells are the dead gates of the old cones"

# Targets of the ECO (Leven-DWB specification, section Release 1.3 by
# base-layer ECO)
[[goal]]
figure = "cells_added"
max = 200

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

[[goal]]
figure = "hold_slack_ns"
min = 0.0068

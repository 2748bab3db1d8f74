# Leven-DWB

Leven-DWB is the depthwise-convolution backward engine of the on-device-training
NPU: 3x3 kernels, stride 1, one pixel of zero padding or a halo, BF16 operands
and FP32 results. In input-gradient mode (dX) it convolves output gradients
with the flipped kernels and streams the results out. In weight-gradient mode
(dW) it correlates activations with output gradients into FP32 accumulator
banks, which a drain job streams out. It is one flat block, `dwb`, in ASAP7 at
1.1 GHz (909 ps at SS, 0.63 V, 100 C), with four lanes, about 82,000 synthesized
cells and 15 SRAM macros, and it is placed four times at the NPU top.

![dwb after routing](doc/images/dwb_routed.png)

*Routed layout, run route-1 (commit `cf547b7`): line-buffer and kernel banks in
three columns at the west, the accumulator banks two by two and the result
banks to the east, the supply straps drawn over the block.*

## Targets and results

The design is **not signed off**. It runs from RTL to a routed, extracted
layout and GDS at full size; the router still leaves 32 markers and a whole
sign-off run has not passed.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS | 909 ps | +17.0 ps setup after routing and extraction (flow's timing) | route-1, `cf547b7` |
| accumulator forwarding loop at SS | reported separately | +54.5 ps worst bank, extracted | route-1, `cf547b7` |
| accumulator forwarding loop at FF | reported separately | not reported yet | |
| hold at SS and FF | 8 ps uncertainty | func +4.9 ps (flow's timing); shift mode missed by up to 51 ps in sign-off | route-1, `cf547b7` |
| clock skew and latency | port registers within 5% or 30 ps of the mean | 8.6 ps from the mean at SS, 354 ps mean insertion | route-1, `cf547b7` |
| dX tile, 32x32x16, back to back | at most 4,400 cycles | 4,133 cycles | testbench workload, `0733ec2` |
| dW tile, 32x32x16, back to back | at most 4,400 cycles | 4,356 cycles (exactly the issue cycles) | testbench workload, `0733ec2` |
| back-to-back accumulator updates | at least one | 7,040 in four tiles, at one per cycle with no stall | testbench workload, `0733ec2` |
| testbench | every run passes | 12 of 12 runs pass in both simulators (under 12 s of CPU in Verilator) | `0733ec2` |
| mutants | 26 of 30, 14 of 20 in control | passed; 2 control survivors listed below | sign-off mutants, `0733ec2` |
| standard cells | about 85,000 (ceiling 170,000) | 82,493 synthesized (LANES = 4); 118,941 after routing | place-2 `0733ec2`, route-1 |
| starting utilization | 63% | 63.7% (outline fixed from syn-1); 77% after routing | place-2, route-1 |
| outline | about 3:2, long side west-east | core 228.96 x 152.82 um, die 231.12 x 154.98 um | syn-1 |
| SLVT share | at most 25% of instances | 5.7% after routing | route-1, `cf547b7` |
| routing layers | signals M1 to M7, a third of M7 reserved | M7 blocked on 64 of every 192 tracks; global route 0 overflow; 32 router markers at the register-file pins | route-1, `cf547b7` |
| static IR drop | at most 3% per rail | not run yet | |
| DRC, LVS, equivalence | clean | not run yet | |

The run names are those of [runs/README.rst](runs/README.rst).

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the bit-exact reference model, the
full RTL, the testbench (all twelve runs, coverage and mutants pass in
sign-off), the constraints for both modes, and the flow from synthesis through
floorplan, power grid, scan, placement, clock tree and routing to GDS.

Open: the 32 router markers, shift-mode hold at the scan inputs, slew on the
scan enable, the whole sign-off run, power and IR drop, DRC and LVS, the
project's scan shift simulation, the hand-off views (LEF, Liberty, netlist,
SPEF) and RTL freeze.

Known weaknesses of the verification, kept as listed misses:

- The testbench cannot force bubbles inside a dW run from the ports, because
  the sequencer waits for whole rows; same-address accumulator updates at
  distances 2, 4 and 6 never occur in its runs. The accumulator's handling of
  them rests on the specification's rule and on the reference model, not on a
  test of the RTL.
- Two control mutants survive (clock-gate enables of the accumulator's A1
  registers and of the APB read-data register held always on). Each only
  clocks registers whose new values nothing reads, so they change power and no
  port; no test at the ports can tell them apart.
- The RTL assertions hold only after the first reset; the testbench asserts
  both resets from time zero.

## Using the repository

| command | does |
|---|---|
| `make check` | the test command: model unit tests, sign-off of the lock, design rules and testbench, the flow to placement, the early sign-off on the placed DEF, and the floorplan check |
| `make synth`, `make floorplan`, `make place` | the flow stages, each from the saved result of the one before, redone when their inputs' content changes |
| `make bench` | every testbench run in the simulator (`make bench-lanes2` runs a short smoke test at two lanes) |
| `python3 -m pytest -q tests` | the reference model's unit tests |

Build output goes to `build/`, which can be a link to a cache folder.

Tools the project needs: the sign-off command `signoff`; the team's synthesis,
layout, simulation and equivalence tools, with their versions and the step each
one runs in [tools/README.rst](tools/README.rst); OpenROAD (pictures),
Verilator, the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`), and
Python 3 with pytest.

## Where things are

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and our own SRAM simulation models |
| `model/`, `tests/` | the reference model, its unit tests and the shared cases |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/`, `scripts/` | the layout scripts and the floorplan check |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

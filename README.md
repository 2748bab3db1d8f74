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
layout and GDS at full size in about five minutes. The one whole sign-off run
so far (on route-2) passed 26 checks and failed two, which the flow has fixed
since; those two and the run record stand in `signoff/pending` until the next
whole run.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup | 909 ps, 27 ps uncertainty, 5% OCV | +21.9 ps worst over modes and corners (sign-off) | route-3, `e415572` |
| hold at SS and FF | 8 ps uncertainty | +5.5 ps worst over modes and corners (sign-off) | route-3, `e415572` |
| accumulator forwarding loop at SS | reported separately | +56.9 ps worst bank (flow's extracted timing) | route-2, `19f9a2e` |
| accumulator forwarding loop at FF | reported separately | +415.3 ps worst bank (flow's extracted timing) | route-2, `19f9a2e` |
| clock skew at port registers | 5% of the period or 30 ps of the mean | 10.6 ps from the mean at SS; 309 ps mean insertion; clocks check 16 of 16 | route-2, `19f9a2e` |
| dX tile, 32x32x16, back to back | at most 4,400 cycles | 4,133 cycles | testbench workload, `0733ec2` |
| dW tile, 32x32x16, back to back | at most 4,400 cycles | 4,356 cycles (exactly the issue cycles) | testbench workload, `0733ec2` |
| back-to-back accumulator updates | at least one | 7,040 in four tiles, at one per cycle with no stall | testbench workload, `0733ec2` |
| testbench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 99.8% lines, 99.3% branches; mutants pass, 2 control survivors listed below | sign-off, `1328eb6` |
| standard cells | about 85,000 (ceiling 170,000) | 82,493 synthesized (LANES = 4); 114,722 after routing | place-2, route-2 |
| outline | about 3:2, long side west-east, 63% at start | core 228.96 x 152.82 um, die 231.12 x 154.98 um; 63.7% at start, 76% routed | syn-1, route-2 |
| SLVT share | at most 25% of instances | 7.0% after routing | route-2, `19f9a2e` |
| routing | signals M1 to M7, a third of M7 for the top | 64 of every 192 M7 tracks blocked; no overflow; 0 router markers; routing check 6 of 6 | route-2, `19f9a2e` |
| DRC, LVS, equivalence, crossings | clean | drc 3 of 3 (77 of 384 windows), lvs 7 of 7, equiv and rtl pass, crossings 8 of 8, gate-level simulation passes | route-2, `19f9a2e` |
| power | workload at 909 ps | 102.06 mW at TT (SRAM power from Liberty only, an estimate) | route-2, `19f9a2e` |
| static IR drop | at most 3% per rail, fed at bump-like points | 1.21% VDD, 1.06% VSS, but fed over every M9 strap and without the macro power estimates: not the specification's figure yet | route-2, `19f9a2e` |

The run names are those of [runs/README.rst](runs/README.rst). SRAM timing
and power rest on typical-only abstract models and are estimates.

## What is closed and what is open

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the bit-exact reference model, the
full RTL, the testbench (twelve runs, coverage and mutants pass in sign-off),
the constraints for both modes, and the flow from synthesis through
floorplan, power grid, scan, placement, clock tree and routing to GDS, with
setup and hold met at every corner in both modes.

Open:

- A whole sign-off run on the current layout, with `--record`; until then the
  port-buffer and scan-input rows of `signoff/pending` stay.
- IR drop fed at bump-like points with the macro power estimates, and its run
  record.
- The project's own scripts: the scan shift simulation through every chain,
  the short four-state simulation of the control outputs, and the checks of
  the targets that the sign-off does not measure (SLVT share, pin sides and
  the M7 reservation on the final layout).
- CI through detailed routing with the equivalence proof, `make signoff`,
  the hand-off views (LEF with the M7 bands open, Liberty at SS, TT and FF,
  netlist, SPEF, SDC) and RTL freeze.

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
- Shift-mode hold at FF has only about 6 ps in hand.

## Using the repository

| command | does |
|---|---|
| `make check` | the test command: model unit tests, sign-off of the lock, design rules and testbench, the flow to placement, the early sign-off on the placed DEF, and the floorplan check |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `final`, `eco` | the flow stages, each from the saved result of the one before, redone when their inputs' content changes; `final` writes the DEF, GDS, netlist and SPEF |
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

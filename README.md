# Leven-DWB

Leven-DWB is the depthwise-convolution backward engine of the on-device-training
NPU: 3x3 kernels, stride 1, one pixel of zero padding or a halo, BF16 operands
and FP32 results. In input-gradient mode (dX) it convolves output gradients
with the flipped kernels and streams the results out. In weight-gradient mode
(dW) it correlates activations with output gradients into FP32 accumulator
banks, which a drain job streams out. It is one flat block, `dwb`, in ASAP7 at
1.1 GHz (909 ps at SS, 0.63 V, 100 C), with four lanes, about 81,700 synthesized
cells and 15 SRAM macros, and it is placed four times at the NPU top.

![dwb after routing](doc/images/dwb_routed.png)

*Routed layout, run route-5 (commit `66de5ed`, `make readme-picture`):
line-buffer and kernel banks in three columns at the west, the accumulator
banks two by two and the result banks to the east. The dark vertical bands
are the M7 tracks reserved for the NPU top; the supply grid is not drawn.*

## Targets and results

The block is **signed off**: the whole sign-off run on route-5 (commit
`c90fd98`, layout of `66de5ed`) ended in `SIGNOFF PASS dwb: 29 passed`, with
an empty `signoff/pending`, and the project's own checks pass on the same
build. The figures below come from that run and the one before it on the
same layout (`506d253`), whose figures it equals.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock at SS, setup | 909 ps, 27 ps uncertainty, 5% OCV | +25.1 ps worst over modes and corners (sign-off) | route-5, `506d253`, `c90fd98` |
| hold at SS and FF | 8 ps uncertainty | +6.7 ps worst, at FF (sign-off; shift and func alike) | route-5, `506d253`, `c90fd98` |
| accumulator forwarding loop at SS | reported separately | +41.5 ps, worst of four banks (flow's extracted timing, `check_layout.py`) | route-5, `66de5ed` |
| accumulator forwarding loop at FF | reported separately | +420.0 ps, worst of four banks (same) | route-5, `66de5ed` |
| clock skew and insertion at port registers | within the port budgets | 7.9 ps from the mean at SS (sign-off clocks 16 of 16); latest port register at 326 ps, inside the 472 and 522 ps left by the budgets | route-5, `506d253`, `c90fd98` |
| dX tile, 32x32x16, back to back | at most 4,400 cycles | 4,133 cycles | route-5 sign-off bench, `506d253` |
| dW tile, 32x32x16, back to back | at most 4,400 cycles | 4,356 cycles (exactly the issue cycles) | same |
| back-to-back accumulator updates | at least one | 7,040 in four tiles, at one per cycle with no stall | same |
| testbench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12 runs; 99.8% lines, 99.5% branches; 30 of 30 and 19 of 20 caught | route-5, `506d253`, `c90fd98` |
| standard cells | about 85,000 (ceiling 170,000) | 81,653 synthesized (LANES = 4); 107,536 placed after routing | route-5 |
| outline | about 3:2, long side west-east, 63% at start, fixed at freeze | die 231.12 x 154.98 um, core 228.96 x 152.82 um; 63.6% at start, 75.3% routed | route-5, `66de5ed` |
| SLVT share | at most 25% of instances | 7.5% (8,097 of 107,536) | route-5, `66de5ed` |
| routing | signals M1 to M7, a third of M7 for the top | 1,195 of 3,611 M7 tracks in 19 bands, no signal on them; no overflow; 0 router markers; routing check 6 of 6 | route-5, `506d253`, `c90fd98` |
| DRC, LVS, equivalence, crossings | clean | drc 3 of 3 (77 of 384 windows), lvs 7 of 7, equiv and rtl pass, crossings 8 of 8, gate-level simulation 24 of 24; the project's own proof of the routed netlist against the RTL passes | route-5, `506d253`, `c90fd98` |
| power | workload at 909 ps | 102.2 mW at TT (SRAM power from Liberty, above the specification's estimates) | route-5, `506d253`, `c90fd98` |
| static IR drop | at most 3% per rail, fed at bump-like points | 2.85% VDD, 1.88% VSS, under an assumed 100 um bump grid with 20 um pads | route-5, `506d253`, `c90fd98` |
| hand-off views | GDS, LEF, netlist, Liberty at SS, TT and FF | built by `make views`; LEF check passes (M7 bands open, pins on their sides) | route-5, `66de5ed` |

The run names are those of [runs/README.rst](runs/README.rst), and the
records of route-5 are [runs/first_ir.rst](runs/first_ir.rst) and
[runs/second_signoff.rst](runs/second_signoff.rst). SRAM timing and power rest
on typical-only abstract models and are estimates.

## What is closed and what is open

The RTL is frozen at commit `cc88ec1`, with the outline above.

Closed: the specification ([doc/plan.rst](doc/plan.rst),
[doc/interface.rst](doc/interface.rst)), the bit-exact reference model, the
RTL, the testbench (twelve runs) and the accumulator unit bench, the
constraints of both modes, the flow from synthesis through floorplan, power
grid, scan, placement, clock tree, routing and ECO to GDS, the hand-off views,
and the project's own checks (scan shift through every chain, reset from X,
layout targets, LEF check, equivalence proof), each of which was seen to fail
on a broken input.

Open:

- The IR-drop figure rests on an assumed bump map (100 um grid, 20 um pads,
  phase centred on the die), and `VDD` is 0.15 points from its limit. The NPU
  top's bump map must confirm it.
- DRC runs on the 77 windows of the die's 384 that the sign-off command draws.

Known weaknesses of the verification, kept as listed misses:

- One control mutant of sign-off's draw survives (survivor 92, the clock gate
  of the accumulator's A1 registers held open). It clocks registers whose new
  values nothing reads, so no port shows it; the accumulator unit bench
  catches it by counting that stage's clock edges, which the block's
  testbench cannot see.
- The unit bench does not reset the accumulator with updates in flight, and
  never issues two updates of one address two cycles apart with another
  between them, which the sequencer's schedule rules out and nothing in the
  RTL checks.
- The RTL assertions hold only after the first reset; the testbench asserts
  both resets from time zero.
- Shift-mode and functional hold at FF have only 6.7 ps in hand.
- The gate-level scan and reset runs are zero-delay, and the reset run covers
  the idle block only.

## Using the repository

| command | does |
|---|---|
| `make check` | the test command, which CI runs: model and checker unit tests; sign-off of the lock, design rules, testbench, coverage and mutants; the flow through routing and ECO; sign-off's constraint, macro, supply, routing and slack checks on it; the equivalence proof; the layout targets; the accumulator unit bench; the scan shift and reset-from-X runs; and the checks on broken inputs |
| `make signoff` | rebuilds what is missing, then the whole sign-off run and the project's own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make synth`, `floorplan`, `place`, `scan`, `cts`, `groute`, `route`, `final`, `eco` | the flow stages, each from the saved result of the one before, redone when their inputs' content changes |
| `make views` | the hand-off views in `build/dwb/views/`: LEF, Liberty at SS, TT and FF, SDC, netlist, SPEF, GDS |
| `make bench`, `bench-verilator` | every testbench run in the simulator or in Verilator (`make bench-lanes2` runs a smoke test at two lanes) |
| `make unit-accumulator`, `scan-shift`, `reset-x`, `equiv` | the project's own checks, one by one; each has a `*-selftest` on broken inputs (`gate-selftest` for the gate-level pair) |

Build output goes to `build/`, which can be a link to a cache folder.

Tools the project needs: the sign-off command `signoff`; the team's synthesis,
layout, simulation and equivalence tools, with their versions and the step each
one runs in [tools/README.rst](tools/README.rst); OpenROAD (pictures), KLayout
(GDS merge), ImageMagick (the README picture), Verilator, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`), and Python 3 with pytest, Tcl and bc.

## Where things are

| folder | holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, our own SRAM simulation models, the gate-level benches (`tb/gate`) and the accumulator unit bench (`tb/unit`) |
| `model/`, `tests/` | the reference model, its unit tests, the checkers' tests and the shared cases |
| `constraints/` | one SDC per mode (`func`, `shift`), the flow's and the views' |
| `flow/`, `scripts/` | the layout scripts, the view scripts and the project's own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

First routed layout
===================

Run route-1 took place-2's design on through scan stitching, the clock tree,
global and detailed routing, extraction, the GDS merge and the first ECO
stage, at eight threads. It is the first layout of the block with wires.

================================== ================ ================ ==================
figure                             clock tree       global route     detailed route
================================== ================ ================ ==================
setup WNS / TNS at SS              +5.9 / 0 ps      +14.8 / 0 ps     +17.0 / 0 ps
hold, worst of SS and FF (func)    +9.7 ps          +9.9 ps          +4.9 ps
standard cells (no fill)           116,239          118,941          118,941
utilization                        76%              77%              77%
overflow / router markers          n/a              0                32
================================== ================ ================ ==================

Figures after detailed routing are timed on the extracted parasitics at SS
and FF; earlier ones on the placement and global-route estimates. The ECO
stage found nothing to repair.

Clock tree, from the final report at SS (extracted)::

  core_clk all registers      26058 pins  min 334.3  max 378.0  mean 354.2
  core_clk west input regs      531 pins  farthest from the mean   8.0
  core_clk east output regs     259 pins  farthest from the mean   8.6
  core_clk macros                19 pins  farthest from the mean  50.9
  apb_clk  all registers        194 pins  min 212.0  max 219.8  mean 213.9

Forwarding loop at SS after extraction: +54.5, +72.3, +76.4 and +84.5 ps in
banks 0 to 3. The FF figure is not reported yet.

Two decisions came from reading this run's reports and pictures:

- Global routing first gave 28 tracks of overflow, nearly all on M6, which
  is the only horizontal layer left over the line-buffer columns and which
  carries every wire from the west edge. M6 and M7 now keep a tenth of their
  capacity for the detailed router and the other layers a quarter; the final
  congestion report then shows no overflow (M4 36%, M6 32%, M7 17%).
- The router first left 489 markers at the register-file macros, whose LEF
  leaves a 76 nm M4 strip open between the pin column and the obstruction,
  where the router dropped vias onto the macro's own rails. An M4
  obstruction over each register-file macro, as the single-port macro's own
  LEF has, brought them to 32, all M4/V4 at those macros' west pin edges.

Sign-off checks of timing on an earlier build of this run (slack, electrical
and clocks only) found three kinds of miss, which the next run addresses::

  FAIL  slack       shift-mode hold from scan_in[2] to the first flop of chain 2:
                    -51 ps at SS, -38 ps at TT, -32 ps at FF
  FAIL  electrical  slew on scan_en pins, worst 0.353 ns against 0.2; 63 ports
                    without a buffer
  PASS  clocks      latency 330 ps at SS, skew 41 ps, clock slew 24 ps,
                    port skew 9 ps

The shift-mode hold miss comes from the flow reading only the functional
SDC, where scan_en is held at 0, so repair never sees the scan input paths.
Port buffers were added in the scan stage; the slew and hold misses remain
open. Not run on this layout: a whole sign-off.

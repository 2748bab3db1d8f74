Release 1.2
===========

Release 1.2 is commit ``25dd615``. It was cloned into a new folder with an
empty build folder, and one command built and judged everything::

  make signoff-1.2 SIGNOFF_ARGS=--release

The command built release 1.0's flow from synthesis through its ECO stage,
release 1.1's patched copy, its synthesis and ECO stage, then release 1.2's
patched copy and its synthesis, the map of the change onto the spare cells
and the ``eco-1.2`` stage, the views, the whole sign-off of
``signoff/dwb_1_2.toml`` with the release bars, and the project's own checks
on the ECO netlist. It started at 07:54:28 UTC and ended at 09:04:59 UTC,
71 minutes in all, on a machine that also ran CI for half of that time. The
DEFs of release 1.0's ECO stage, of ``eco-1.1`` and of ``eco-1.2`` were the
same byte for byte as those of the working build, so releases 1.0 and 1.1
are unchanged.

Against the first release run of ``4d3c6f9`` (below), this commit routes
the changed nets with a free track beside each clock wire on M4 and above
(``runs/eco_1_2.rst``), writes the views with each gate input timed on its
own (integration notes, section Timing models), pairs the spare flops with
the RTL's registers in the own equivalence proof, and checks bit 2 across an
APB reset in the bench's reset run.

Sign-off
--------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 50 s
  PASS  size         2 of 2 items passed, 69 s
  PASS  grid         7 of 7 items passed, 75 s
  PASS  structure    6 of 6 items passed, 86 s
  PASS  design       14 of 14 items passed, 133 s
  PASS  crossings    8 of 8 items passed, 269 s
  PASS  frozen       10 of 10 items passed, 280 s
  PASS  lvs          7 of 7 items passed, 432 s
  PASS  macros       11 of 11 items passed, 463 s
  PASS  coverage     3 of 3 items passed, 519 s
  PASS  equiv        6 of 6 items passed, 623 s
  FAIL  electrical   15 of 19 items passed, 632 s
  PASS  parasitics   3 of 3 items passed, 633 s
  PASS  slack        36 of 36 items passed, 641 s
  PASS  corners      11 of 11 items passed, 641 s
  PASS  bench        16 of 16 items passed, 744 s
  PASS  power        4 of 4 items passed, 1140 s
  PASS  rtl          7 of 7 items passed, 1504 s
  PASS  routing      6 of 6 items passed, 1548 s
  PASS  exceptions   3 of 3 items passed, 1703 s
  PASS  clocks       16 of 16 items passed, 1703 s
  PASS  constrained  19 of 19 items passed, 1703 s
  PASS  sdc          21 of 21 items passed, 1704 s
  PASS  drc          3 of 3 items passed, 2695 s
  PASS  ir           2 of 2 items passed, 2825 s
  PASS  mutants      2 of 2 items passed, 3298 s
  PASS  gatesim      24 of 24 items passed, 3335 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL dwb_1_2 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is not signed off. The electrical check fails on the slew
limit, the miss that ``signoff/pending`` lists: 62 pins over 200 ps at SS,
worst 317 ps at ``spare_0_1_mux0/A2``, and 3 at TT, worst 211 ps, on the
nets between spare islands. Under the release bars an open item fails the
run. Every other sign-off check passed. The frozen check kept ports, pins,
pin order, outline, placement and base layers, and V7, M8, V8 and M9, with
no exception: 0 cells added, removed, moved or resized, 64 nets rerouted.
Setup is +20.5 ps and hold +6.82 ps over both modes and all corners, power
102.7 mW at TT, IR drop 2.77% on ``VDD``, clock-pin slew 59.0 ps at TT,
99.8% of lines and 99.5% of branches covered. The mutants check caught 29
of 29 drawn mutants (one more was equivalent and one hung the bench) and 19
of 20 control mutants; the survivor, 93, holds the accumulator's A1 clock
gate open, the listed weakness. The goals, hold at FF of +6.8 ps or more
among them, passed, and the record check found each figure within 2% of
the rows of ``runs/signoff.csv`` for ``dwb_1_2``, which then came from
``4d3c6f9``'s build. Those rows were then renewed by a whole sign-off run
with ``--record`` on the working build of ``2997fc2``, whose DEF is the
release run's byte for byte (``SIGNOFF OPEN dwb_1_2: 28 passed; open:
electrical``, with the same setup, hold, power and slew figures).

Own checks
----------

::

  views: LEF, SDC and model checks pass; model check 2472 figures compared, 0 failed at SS, TT and FF
  layout check: 49 passed, 0 failed (core_clk west input registers at SS: skew 18.4 ps from the mean)
  floorplan check: 21 passed, 0 failed
  PASS: spare islands complete, tied and within reach (31 used)
  LEF check: PASS
  Verdict: EQUIVALENT (exit 0)
  scan_patterns: 28 flops off the chains as named (the unused spare flops); 16 chains, chain 15 of 260
  scan shift, reset from X (netlist and RTL), unit-accumulator 4 of 4: pass
  make signoff-1.2: some step FAILED

Every own step passed. ``make signoff-1.2`` fails only because the
sign-off run failed on the listed slew miss.

What was not run
----------------

DRC ran on 77 of the 384 windows that the sign-off command draws. The
gate-level scan and reset runs are zero-delay. Nothing was left out beyond
the items that sign-off marks not applicable.

First release run
-----------------

The first release run was made on ``4d3c6f9``. It was cloned into a new folder with an
empty build folder, and one command built and judged everything::

  make signoff-1.2 SIGNOFF_ARGS=--release

The command built release 1.0's flow from synthesis through its ECO stage,
release 1.1's patched copy, its synthesis and ECO stage, then release 1.2's
patched copy and its synthesis, the map of the change onto the spare cells
and the ``eco-1.2`` stage, the views, the whole sign-off of
``signoff/dwb_1_2.toml`` with the release bars, and the project's own checks
on the ECO netlist. It started at 03:47:24 UTC and ended at 05:20:07 UTC, 93
minutes in all, on a machine that also ran CI for part of the time. The
DEFs of release 1.0's ECO stage, of ``eco-1.1`` and of ``eco-1.2`` were
the same byte for byte as those of the working build, so releases 1.0 and
1.1 are unchanged.

Sign-off of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 76 s
  PASS  placement    4 of 4 items passed, 80 s
  PASS  structure    6 of 6 items passed, 100 s
  PASS  design       14 of 14 items passed, 170 s
  PASS  frozen       10 of 10 items passed, 276 s
  PASS  grid         7 of 7 items passed, 338 s
  PASS  lvs          7 of 7 items passed, 429 s
  PASS  crossings    8 of 8 items passed, 587 s
  FAIL  electrical   15 of 19 items passed, 597 s
  PASS  parasitics   3 of 3 items passed, 598 s
  PASS  macros       11 of 11 items passed, 600 s
  PASS  slack        36 of 36 items passed, 607 s
  PASS  corners      11 of 11 items passed, 608 s
  PASS  equiv        6 of 6 items passed, 707 s
  PASS  bench        16 of 16 items passed, 746 s
  PASS  coverage     3 of 3 items passed, 1193 s
  PASS  exceptions   3 of 3 items passed, 1801 s
  PASS  constrained  19 of 19 items passed, 1801 s
  PASS  clocks       16 of 16 items passed, 1802 s
  PASS  sdc          21 of 21 items passed, 1803 s
  PASS  rtl          7 of 7 items passed, 1952 s
  PASS  power        4 of 4 items passed, 1993 s
  PASS  routing      6 of 6 items passed, 2438 s
  PASS  ir           2 of 2 items passed, 2744 s
  PASS  drc          3 of 3 items passed, 2906 s
  PASS  mutants      2 of 2 items passed, 3645 s
  PASS  gatesim      24 of 24 items passed, 3712 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL dwb_1_2 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

Release 1.2 is not signed off. The electrical check fails on the slew
limit, the miss that ``signoff/pending`` lists: 74 pins over 200 ps at SS,
worst 330 ps at ``spare_0_1_mux0/A2``, and 3 at TT, worst 219 ps, on the
nets between spare islands (``runs/eco_1_2.rst``). Under the release bars
an open item fails the run. Every other sign-off check passed. The frozen check kept
ports, pins, pin order, outline, placement and base layers, and V7, M8, V8
and M9, with no exception: 0 cells added, removed, moved or resized, 64
nets rerouted. Setup is +20.8 ps and hold +6.84 ps over both modes and all
corners, power 102.7 mW at TT, IR drop 2.77% on ``VDD``, 99.8% of lines
and 99.5% of branches covered, 30 of 30 and 19 of 20 mutants caught, and
the goals, hold at FF of +6.8 ps or more among them, passed. The record
check compared its figures with the rows of ``runs/signoff.csv`` for
``dwb_1_2`` and found each within its bound.

Own checks of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  views: LEF and SDC checks pass; model check at SS: 2472 figures compared, 2 failed
         (hold at apb_paddr[2] rising and apb_paddr[3] falling, 21.15 ps pessimistic, bound 20 ps)
  FAIL core_clk west input registers at SS: skew 20.2 ps from the mean (at most 20 ps)
  layout check: 48 passed, 1 failed; floorplan check: 21 passed, 0 failed
  PASS: spare islands complete, tied and within reach
  worst distance: 36.25 um, _085951_ (INVx1_ASAP7_75t_R) at (43.82, 52.24) to spare_0_0_inv2, limit 40 um
  LEF check: cannot run: [Errno 2] No such file or directory: 'build/dwb/views-1.2/dwb.lef'
  Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation ... no relation between the registers was found
  scan_patterns: 28 flops off the chains as named (the unused spare flops)
  scan shift, reset from X (netlist and RTL), unit-accumulator: pass
  make signoff-1.2: some step FAILED

Four own steps failed besides sign-off's slew miss:

- The views' model check, at the models' 21.2 ps of hold pessimism at
  ``apb_paddr`` (integration notes, section Release 1.2). Since the views
  target failed, it left its LEF out of place, and the later LEF step
  could not run; the views' own LEF check had passed.
- The layout check: the west input registers' clock arrivals lie up to
  20.2 ps from the mean at SS in the flow's timing, against 20 ps, where
  release 1.1 had 18.2 ps. No cell moved and no clock net gained a pin, so
  the 2.5 ps later arrival at the latest of them comes from the new wires'
  coupling to the core clock's nets. Sign-off's own clock check, with its
  port skew of 19.9 ps, passed.
- The project's own equivalence proof ended without an answer: the spare
  flops that hold the new bits carry spare names, and the checker found no
  relation between the registers. Commits ``7a29bdd`` and ``b9b1fc8`` give
  the netlist copy the registers' synthesized names from the map script,
  and the check then passed on the same netlist (the release run's
  ``eco-1.2`` netlist was the same byte for byte as the working build's):
  ``Verdict: EQUIVALENT (exit 0)`` in 34 s. The whole release command was
  not run again after that fix.

Sign-off's own equivalence and rtl checks of the netlist against the
patched RTL passed in the release run.

Not run in the first run
~~~~~~~~~~~~~~~~~~~~~~~~

DRC ran on 77 of the 384 windows that the sign-off command draws. The
gate-level scan and reset runs are zero-delay. Nothing was left out beyond
the items that sign-off marks not applicable.

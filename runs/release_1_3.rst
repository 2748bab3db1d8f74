Release 1.3
===========

Release 1.3 is commit ``5aa22d9``. It was cloned into a new folder with an
empty build folder, and one command built and judged everything::

  make signoff-1.3 SIGNOFF_ARGS=--release

The command built release 1.0's flow from synthesis through its ECO stage,
release 1.1's patched copy, its synthesis and ECO stage, then release 1.3's
patched copy, its synthesis, the cones of the change and the ``eco-1.3``
stage, the views, the whole sign-off of ``signoff/dwb_1_3.toml`` with the
release bars, and the project's own checks on the ECO netlist. The DEFs of
``eco-1.1`` and ``eco-1.3`` were the same byte for byte as those of the
working build, so release 1.1 is unchanged.

The command was given twice on the same build folder. The first time
(01:26:42 to 01:50:56 UTC) it was given ``SIGNOFF_ARGS="--release
--record"``, which the sign-off command refuses (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``), so it built everything and ran the own checks, all of which
passed, but no sign-off check. The second time (02:05:09 to 03:12:46 UTC,
68 minutes) it was given ``--release`` alone: every stage was up to date,
and the sign-off and the own checks ran in full. A sign-off run was going
on the working build at the same time for part of the second.

Sign-off
--------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 70 s
  PASS  placement    4 of 4 items passed, 74 s
  PASS  structure    6 of 6 items passed, 89 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  design       14 of 14 items passed, 260 s
  PASS  frozen       10 of 10 items passed, 413 s
  PASS  equiv        6 of 6 items passed, 427 s
  PASS  bench        16 of 16 items passed, 450 s
  PASS  lvs          7 of 7 items passed, 560 s
  PASS  electrical   19 of 19 items passed, 594 s
  PASS  parasitics   3 of 3 items passed, 596 s
  PASS  crossings    8 of 8 items passed, 602 s
  PASS  slack        36 of 36 items passed, 605 s
  PASS  corners      11 of 11 items passed, 605 s
  PASS  macros       11 of 11 items passed, 636 s
  PASS  coverage     3 of 3 items passed, 732 s
  PASS  rtl          7 of 7 items passed, 1231 s
  PASS  exceptions   3 of 3 items passed, 1769 s
  PASS  clocks       16 of 16 items passed, 1771 s
  PASS  constrained  19 of 19 items passed, 1771 s
  PASS  sdc          21 of 21 items passed, 1772 s
  PASS  power        4 of 4 items passed, 1890 s
  PASS  ir           2 of 2 items passed, 2693 s
  PASS  routing      6 of 6 items passed, 2894 s
  PASS  drc          3 of 3 items passed, 3010 s
  PASS  mutants      2 of 2 items passed, 3855 s
  PASS  gatesim      24 of 24 items passed, 3949 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dwb_1_3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.3 is signed off. The frozen check kept release 1.1's ports,
pins, pin order, outline, placement and the layers V7, M8, V8 and M9, with
the 11 removed gates as its only exceptions: 163 cells added, 11 removed,
0 moved and 0 resized, 217 nets rerouted, all within the goals. Setup is
+20.8 ps and hold +6.82 ps over both modes and all corners (hold at FF, on
a line-buffer macro's address input), clock-pin slew 58.7 ps at TT, worst
data slew 196.3 ps at SS (``eco11__087979_/A``, on the APB reset's bypass),
power 102.7 mW at TT, IR drop 2.77% on ``VDD``, 99.8% of lines and 99.5% of
branches covered. The mutants check caught 30 of 30 drawn mutants and 19 of
20 control mutants; the survivor, 93, holds the accumulator's A1 clock gate
open, the listed weakness. The record check found each figure within 2% of
the rows of ``runs/signoff.csv`` for ``dwb_1_3``, which then came from
``20294a9``'s build. The setup and wire-length rows were then renewed by a
sign-off run of the checks size, bench, slack, power, routing, exceptions
and constrained with ``--record`` on the working build of ``5aa22d9``,
whose DEF is the release run's byte for byte (``SIGNOFF PARTIAL``, 7
passed, setup +20.8 ps).

Own checks
----------

::

  views: LEF, SDC and model checks pass; model check 2472 figures compared, 0 failed at SS, TT and FF
  layout check: 49 passed, 0 failed (core_clk west input registers at SS: skew 18.2 ps from the mean)
  floorplan check: 21 passed, 0 failed
  PASS: spare islands complete, tied and within reach
  island_fit: PASS, longest net 35.1 um (report_valid_n), against 40 um
  LEF check: PASS
  Verdict: EQUIVALENT (exit 0)
  scan_patterns: 34 flops off the chains as named (spare_*); 16 chains, 26417 flops, chain 15 of 260
  scan shift, reset from X (netlist and RTL), unit-accumulator 4 of 4: pass
  make signoff-1.3: every step passed

What was not run
----------------

DRC ran on 77 of the 384 windows that the sign-off command draws. The
gate-level scan and reset runs are zero-delay. Release 1.2's gate map was
checked against the new island on paper only, not routed or timed. Nothing
else was left out beyond the items that sign-off marks not applicable.

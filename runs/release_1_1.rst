Release 1.1
===========

Release 1.1 is commit ``f6af3d4``. It was cloned into a new folder with an
empty build folder, and one command built and judged everything::

  make signoff-1.1 SIGNOFF_ARGS=--release

The command built release 1.0's flow from synthesis through its ECO stage,
applied ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy, synthesized the
copy, ran the ``eco-1.1`` stage on release 1.0's database, built the views,
ran the whole sign-off of ``signoff/dwb_1_1.toml`` with the release bars and
then the project's own checks on the ECO netlist. It started at 21:48:27
UTC and ended at 22:54:34 UTC, 66 minutes in all, on a machine that also ran
CI. Release 1.0's ECO DEF and release 1.1's ECO DEF were the same byte for
byte as those of the working build.

Sign-off
--------

::

  PASS  frozen       6 of 6 items passed, 263 s
  PASS  equiv        6 of 6 items passed, 316 s
  PASS  electrical   19 of 19 items passed, 544 s
  PASS  slack        36 of 36 items passed, 547 s
  PASS  power        4 of 4 items passed, 1707 s
  PASS  ir           2 of 2 items passed, 2223 s
  PASS  drc          3 of 3 items passed, 2394 s
  PASS  mutants      2 of 2 items passed, 3153 s
  PASS  gatesim      24 of 24 items passed, 3170 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dwb_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check kept ports, pins, pin order and outline, and placement
with the 85 removed read-data gates listed. Its figures meet the ECO's
targets: 956 cells added, 85 removed, 0 moved, 0 resized, 1,446 nets
rerouted. Setup is +20.8 ps and hold +3.4 ps over both modes and all
corners, power 102.8 mW at TT, IR drop 2.77% on ``VDD`` at the committed
worst bump phase, 99.8% of lines and 99.5% of branches covered, 30 of 30
and 19 of 20 mutants caught. The record check compared its figures with the
rows of ``runs/signoff.csv`` for ``dwb_1_1`` and found each within its
bound.

Own checks
----------

::

  PASS: spare islands complete, tied and within reach
  worst distance: 35.85 um, rebuffer7181 (INVx4_ASAP7_75t_R) at (43.25, 53.32) to spare_1_0_nand1, limit 40 um
  LEF check: PASS
  equivalence pass
  scan_patterns: 30 flops off the chains as named (spare_*)
  scan shift, reset from X (netlist and RTL), unit-accumulator: pass
  make signoff-1.1: every step passed

The layout, floorplan and LEF checks passed as well. The views model check
passed at SS, TT and FF with 2,472 figures each.

What was not run
----------------

DRC ran on 77 of the 384 windows that the sign-off command draws. The
gate-level scan and reset runs are zero-delay. Nothing was left out beyond
the items that sign-off marks not applicable.

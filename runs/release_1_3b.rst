Release 1.3, second release run
===============================

Release 1.3 was judged again at commit ``167f568``, whose patches carry two
mended lane assertions and a reset run with a slow core clock, and whose
views are held to 8 ps on both sides of the model check. It was cloned into
a new folder with an empty build folder, and one command built and judged
everything::

  make signoff-1.3 SIGNOFF_ARGS=--release

Lane assertions after a short core reset
----------------------------------------

With ``clk`` at 25 MHz, a core reset of its minimum length (4 pclk + 4 clk,
200 ns) lasts five ``clk`` edges, fewer than the seven stages of a lane's
dot product. Two assertions then fired although every result stayed
correct. The lane-step check in ``dwb`` compared the tags of lanes 1 to 3
with 0 in every cycle, but those tag registers have no reset and load only
through the stage clock gates, so a short reset leaves power-up values in
stages that hold no operation. The check in ``dwb_lane`` compared
``out_valid`` with ``$past(dot_valid, 7)``, which looks back across the
reset to a ``dot_valid`` of 1 from before it, while the reset has already
cleared ``out_valid``. At 1.1 GHz the shortest core reset is 55 ``clk``, so
no earlier run reached either case.

The tag is now checked only where the lane's output is valid, and
``out_valid`` is compared with a record of ``dot_valid`` that the reset
clears, for simulation only. The reset run powers up with ``clk`` at
25 MHz, both resets asserted at time zero, ``presetn`` low 170 ns (1 pclk +
4 clk) and ``rst_n`` 200 ns, and ends with two core resets of 200 ns at
25 MHz in traffic, one with a dX tile computing and a dW tile queued and
one the other way round, followed by new jobs checked bit for bit and a
drain of a slot that no lost job touched.

================================ ================================================== =========
reset run, Verilator             RTL before                                         RTL after
================================ ================================================== =========
seeds 1 to 12, random start      all fail at 300 ns (``dwb_lane`` 7, ``g_check`` 5) all pass
zero start, ``+period_ns=0.909`` fails at 183.4 us (``dwb_lane``)                   passes
================================ ================================================== =========

No gate changes. Release 1.3's synthesis of the mended RTL gives the same
netlist byte for byte as that of the RTL before (sha256 ``4c5b393e...``),
and none of the ``eco-1.3`` stage's other inputs changed since
``5aa22d9``, so its layout is the one signed off there.

With ``presetn`` held only 30 ns at the slow power-up, 6 of 12 random
starts read values other than the reset values in ``JOBS_DONE``,
``IRQ_STATUS`` or ``ERROR``: the APB half leaves reset before the slow core
enters it and takes a status report from the core's power-up state. The
reset minimums are now given in both clocks (Leven-DWB specification,
section Resets), and the bench holds each reset for its minimum.

Model check bounds
------------------

The views' model check had allowed 20 ps where a model is pessimistic
since release 1.1, whose models asked up to 17.8 ps more hold at
``apb_paddr`` than its flat block, and every later views target kept that
bound although the documents gave 8 ps. The check now holds 8 ps on both
sides, release 1.1's views keep their 20 ps, and the self-test adds an SS
model whose hold table of ``s_axis_tvalid`` is shifted by 14 ps.

====== =================================================== ====================================
corner worst pessimistic difference                        worst optimistic difference
====== =================================================== ====================================
SS     4.99 ps, late clock-to-output of ``apb_prdata[6]``  3.73 ps, setup of ``apb_paddr[4]``
TT     4.87 ps, late clock-to-output of ``apb_prdata[1]``  3.56 ps, setup of ``apb_pwdata[10]``
FF     4.35 ps, late clock-to-output of ``apb_prdata[20]`` 3.36 ps, setup of ``apb_penable``
====== =================================================== ====================================

Each is within the 8 ps bound, so no figure is a miss. The self-test
passed all four cases, the shifted model failing at ``s_axis_tvalid`` hold
rise with 13.64 ps against 8.0 ps::

  views self-test pass: wrong_port.sdc failed the SDC check (port 's_axis_valid' not found)
  views self-test pass: sourced.sdc failed the SDC check ('source' is no SDC command)
  views self-test pass: the scaled SS model failed the model check:
  views self-test pass: the SS model with 14.0 ps more hold failed the model check:
    pessimistic    13.64 ps at s_axis_tvalid hold rise (bound 8.0 ps)

Build
-----

The command built release 1.0's flow from synthesis through its ECO stage,
release 1.1's patched copy, its synthesis and ECO stage, then release 1.3's
patched copy, its synthesis, the cones of the change and the ``eco-1.3``
stage, the views with their self-test, the whole sign-off of
``signoff/dwb_1_3.toml`` with the release bars, and the project's own checks
on the ECO netlist. It started at 14:24:05 UTC and ended at 16:02:45 UTC,
99 minutes in all, on a machine that also ran CI for its first half hour.
The DEFs of ``eco-1.1`` and ``eco-1.3`` were the same byte for byte as
those of the working build.

Sign-off
--------

::

  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 95 s
  PASS  placement    4 of 4 items passed, 97 s
  PASS  structure    6 of 6 items passed, 120 s
  PASS  design       14 of 14 items passed, 372 s
  PASS  frozen       10 of 10 items passed, 440 s
  PASS  grid         7 of 7 items passed, 443 s
  PASS  equiv        6 of 6 items passed, 524 s
  PASS  crossings    8 of 8 items passed, 563 s
  PASS  lvs          7 of 7 items passed, 627 s
  PASS  parasitics   3 of 3 items passed, 685 s
  PASS  electrical   19 of 19 items passed, 685 s
  PASS  slack        36 of 36 items passed, 694 s
  PASS  corners      11 of 11 items passed, 694 s
  PASS  coverage     3 of 3 items passed, 821 s
  PASS  bench        16 of 16 items passed, 1014 s
  PASS  macros       11 of 11 items passed, 1221 s
  PASS  rtl          7 of 7 items passed, 1222 s
  PASS  exceptions   3 of 3 items passed, 1703 s
  PASS  clocks       16 of 16 items passed, 1703 s
  PASS  constrained  19 of 19 items passed, 1704 s
  PASS  sdc          21 of 21 items passed, 1704 s
  PASS  power        4 of 4 items passed, 1959 s
  PASS  routing      6 of 6 items passed, 2474 s
  PASS  drc          3 of 3 items passed, 3609 s
  PASS  ir           2 of 2 items passed, 3624 s
  PASS  mutants      2 of 2 items passed, 4074 s
  PASS  gatesim      24 of 24 items passed, 4096 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        10 of 10 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dwb_1_3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.3 stays signed off, with the figures of its first release run:
163 cells added, 11 removed, 0 moved and 0 resized, 217 nets rerouted,
setup +20.8 ps and hold +6.82 ps over both modes and all corners (hold at
FF), clock-pin slew 58.7 ps at TT, power 102.7 mW at TT, IR drop 2.77% on
``VDD``, 99.8% of lines and 99.5% of branches covered, 30 of 30 drawn
mutants and 19 of 20 control mutants caught (the survivor is the listed
one). The bench check now includes the slow-clock resets, and gate-level
simulation ran them on the synthesized and the final netlist from three
random starts and from all ones. The record check found every figure
within 2% of the rows of ``runs/signoff.csv``, which were not renewed.
Sign-off's lock check is not applicable in a clean clone;
``signoff run signoff/dwb_1_3.toml --only lock`` passes in the working
checkout.

Own checks
----------

::

  views: LEF, SDC and model checks pass; model check 2472 figures compared, 0 failed at SS, TT and FF, 8 ps on each side
  views self-test: 4 of 4 broken inputs fail as they must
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

The bench runs the slow-clock resets at 25 MHz only. Scratch copies of its
reset run with ``clk`` at 10 MHz and 5 MHz, and the resets at their minimum
lengths there (``rst_n`` 440 and 840 ns, ``presetn`` 410 and 810 ns),
passed on the mended RTL on Verilator seeds 1 to 6 from a random start and
from a zero start; they are not kept. The reset minimums at other clock
rates were swept in scratch benches that the project does not keep either
(the specification's Resets section gives the derivation). DRC ran on 77 of the
384 windows that the sign-off command draws. The gate-level scan and reset
runs are zero-delay. Release 1.2's gate map was checked against the new
island on paper only. Nothing else was left out beyond the items that
sign-off marks not applicable.

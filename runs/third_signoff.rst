Sign-off of route-6
===================

route-6 is the flow of commit ``2e00246``: the frozen RTL of ``cc88ec1``,
the outline of route-5, and the denser power grid of `bump_phases.rst`_,
which the sign-off configuration feeds at the worst bump phase found,
(0.25, 0.875). The flow ran from synthesis to the ECO stage at eight threads
and gave the same DEF byte for byte as attempt 4 of that record.

.. _bump_phases.rst: bump_phases.rst

Whole run
---------

``signoff run signoff/dwb.toml --record -j 6`` on commit ``e86d5bf`` (the
layout of ``2e00246``) took 44 minutes and passed::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dwb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals include the die area of the frozen outline, 35,819 um2 against at
most 35,820. The figures moved from route-5, so ``runs/signoff.csv`` was
renewed from this run (``c45d8f5``).

=============================== ================= =================
figure                          route-5           route-6
=============================== ================= =================
setup, worst of modes at SS     +25.1 ps          +20.8 ps
hold, worst (FF, both modes)    +6.7 ps           +6.8 ps
power at TT                     102.2 mW          102.8 mW
IR drop ``VDD`` / ``VSS``       2.85% / 1.88%     2.77% / 1.40%
                                (centred phase)   (worst phase)
skew at the port registers      7.9 ps            7.2 ps
cell area                       17,506 um2        17,608 um2
wire length                     703,092 um        718,190 um
coverage, lines / branches      99.8% / 99.5%     99.8% / 99.5%
mutants, all / control          30 of 30, 19 of   30 of 30, 19 of
                                20                20
=============================== ================= =================

DRC ran its 258 rules on 77 of the die's 384 windows and found nothing
beyond the classes that stock blocks break. LVS passed 7 of 7, the
equivalence and rtl checks passed, and the gate-level simulation 24 of 24.
The ``VSS`` figure is that of the ``VDD`` worst phase; ``VSS``'s own worst,
2.71% at (0.75, 0.375), is in the phase sweep.

Own checks
----------

Run on the same build:

=============================================== ===========================================
check                                           result on route-6
=============================================== ===========================================
``python3 scripts/check_layout.py build/dwb/eco`` 49 passed: starting utilization 63.6%,
                                                final 75.6%, SLVT 7.5% of 108,995
                                                instances, 19 M7 bands with no signal
                                                shape on them, port registers within
                                                7.2 ps of the mean, macro clock pins
                                                +10.4 to +46.0 ps at SS
forwarding loop (same script)                   setup +49.4 ps at SS and +420.3 ps at FF,
                                                hold +114.2 ps at SS and +54.8 ps at FF
                                                (worst of the four banks)
``python3 scripts/check_floorplan.py``          21 passed
``make equiv``                                  equivalent, 22 s
``make scan-shift``, ``make reset-x``           pass
``make unit-accumulator``                       4 seeds pass, about 52,000 updates each
``make views``                                  LEF check passes; both hand-off SDCs read
                                                with no message; 2,472 model figures a
                                                corner within 8 ps of the flat block
                                                (worst 7.65 ps, hold of ``apb_paddr[0]``
                                                at SS)
=============================================== ===========================================

``make equiv-selftest``, ``make gate-selftest``, ``make unit-selftest`` and
``make views-selftest`` each failed on their broken inputs as they must.

CI
--

``make check`` now runs the early sign-off on the placed DEF again, as a
step of its own, and runs its steps in two groups side by side: the model
tests, the RTL's sign-off checks and the flow first, then everything that
needs the routed block. ``.ci/run`` on a fresh clone of ``c45d8f5`` with an
empty home folder and an empty build folder passed all eleven steps in
24.7 minutes, against 35 before::

  === layout: passed in 281 s
  === signoff-early: passed in 150 s
  === signoff-layout: passed in 1198 s
  check: 11 passed, 0 failed
  CI exit 0 in 1482 s

Sign-off's checks of the routed block (constraints, macros, supplies,
routing, slack) still take 20 minutes of it, and the other steps of the
second group finish inside that time.

The plain whole run that follows the recorded one is the release run of
1.0, from a clean checkout (``release_1_0.rst``).

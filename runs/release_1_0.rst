Release 1.0
===========

Release 1.0 is commit ``f0b45a9``. It was cloned into a new folder with an
empty build folder, and one command built and judged everything::

  make signoff SIGNOFF_ARGS=--release

That command ran the flow from synthesis through the ECO stage, the
hand-off views with their checks, the whole sign-off run with the release
bars (nothing may be open) and the project's own checks. It started at
08:53:30 UTC and ended at 09:44:39 UTC, 51 minutes in all, of which the sign-off run took
about 42 (its longest check, the gate-level simulation, 2,504 s). The ECO stage's DEF is the same byte for byte as that of
route-6 (`third_signoff.rst`_), so every layout figure there holds for the
release.

.. _third_signoff.rst: third_signoff.rst

Sign-off
--------

::

  PASS  slack        36 of 36 items passed, 515 s
  PASS  ir           2 of 2 items passed, 1692 s
  PASS  routing      6 of 6 items passed, 1938 s
  PASS  drc          3 of 3 items passed, 1952 s
  PASS  mutants      2 of 2 items passed, 2406 s
  PASS  gatesim      24 of 24 items passed, 2504 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS dwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release. Every figure equals that of the
recorded run on route-6: setup +20.8 ps and hold +6.8 ps over both modes and
all corners, 102.8 mW, IR drop 2.77% on ``VDD`` and 1.40% on ``VSS`` at the
committed worst bump phase, die area 35,819 um2, 99.8% of lines and 99.5% of
branches covered, 30 of 30 and 19 of 20 mutants caught. The record check
compared all 16 recorded figures and found each within its bound, so
``runs/signoff.csv`` was not renewed. This run also stands as the plain
whole run after the recorded one.

Views and own checks
--------------------

::

  49 passed, 0 failed                     (scripts/check_layout.py)
  21 passed, 0 failed                     (scripts/check_floorplan.py)
  LEF check: PASS                         (scripts/check_lef.py)
  equivalence pass
  scan shift build/dwb/eco/dwb.v pass
  reset from X build/dwb/eco/dwb.v pass
  reset from X RTL             pass
  unit-accumulator: 4 passed, 0 failed
  make signoff: every step passed

The views' model check compared 2,472 figures at each of SS, TT and FF with
none over the 8 ps tolerance; the worst was 7.65 ps, the hold of
``apb_paddr[0]`` at SS. Both hand-off SDCs read in a fresh timing session with
no message.

Not run here
------------

The self-tests of the own checks (``equiv-selftest``, ``gate-selftest``,
``unit-selftest``, ``views-selftest``) are not part of ``make signoff``; they
ran on the same layout for `third_signoff.rst`_, and CI runs the gate-level
and unit ones at every landing. DRC ran on the 77 windows of the die's 384
that the sign-off command draws.

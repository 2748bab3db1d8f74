Whole sign-off of route-5 and RTL freeze
========================================

route-5 is the layout of commit ``66de5ed``: the RTL of ``cc88ec1`` (the
last RTL change, below) and the M8 and M9 grid of `first_ir.rst`_. The flow
ran from synthesis to the ECO stage at eight threads in about five minutes.
Built twice from the same commit, it gave the same DEF byte for byte.

.. _first_ir.rst: first_ir.rst

First whole run
---------------

``signoff run signoff/dwb.toml -j 6 --record`` on commit ``506d253`` took
44 minutes. Every check passed but record, whose pending row had nothing
left to wait for once the run wrote ``runs/signoff.csv``::

  PASS  lvs          7 of 7      PASS  equiv        6 of 6
  PASS  rtl          7 of 7      PASS  crossings    8 of 8
  PASS  routing      6 of 6      PASS  drc          3 of 3
  PASS  slack       36 of 36     PASS  clocks      16 of 16
  PASS  electrical  19 of 19     PASS  constrained 19 of 19
  PASS  power        4 of 4      PASS  ir          2 of 2
  PASS  gatesim     24 of 24     PASS  mutants      2 of 2
  PASS  coverage     3 of 3      PASS  bench       16 of 16
  FAIL  record       0 of 1
        fail pending/*: nothing fails under the pending row dwb:record: remove the row
  SIGNOFF FAIL dwb (not signed off): 28 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, levels, faults

  drop/VDD: 2.8496 % (at most 3), 19.9 mV at g_accumulator[1].u_accumulator.u_bank.u_macro (175.12, 104.496)
  drop/VSS: 1.885 % (at most 3), 13.2 mV at g_accumulator[3].u_accumulator.u_bank.u_macro (175.12, 68.352)
  lines: 99.813 % (at least 90), 1067 of 1069 covered
  branches: 99.523 % (at least 90), 417 of 419 covered
  all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught
  port_skew/func/SS/core_clk: 0.0079447 ns (at most 0.04545), 0 of 823 port registers over

The row was removed and the figures committed (``c90fd98``).

Second whole run
----------------

``signoff run signoff/dwb.toml -j 6`` on commit ``c90fd98``, the same
layout, took 49 minutes and passed::

  PASS  record      18 of 18
  SIGNOFF PASS dwb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the first run's, so the table below holds for both.

================================ ============ ============ ============
figure                           SS           TT           FF
================================ ============ ============ ============
setup slack, func                +25.1 ps     +174.4 ps    +238.8 ps
setup slack, shift               +666.9 ps    +752.5 ps    +798.1 ps
hold slack, func and shift       +21.2 ps     +13.2 ps     +6.7 ps
================================ ============ ============ ============

Power in the workload run is 102.2 mW at TT, 58.5 mW of it in the macros
and 7.3 mW in the clock tree. DRC ran its 258 rules on 77 of the die's 384
windows and found nothing beyond the rules that stock blocks break too.

Own checks
----------

Run on the same build, each with the command that CI uses:

=============================================== ===========================================
check                                           result on route-5
=============================================== ===========================================
``python3 scripts/check_layout.py``             37 passed: starting utilization 63.6%,
                                                final 75.3%, SLVT 7.5% of 107,536
                                                instances, 19 M7 bands (1,195 of 3,611
                                                tracks) and no signal shape on them,
                                                latest port register clocked at 326 ps
                                                at SS
forwarding loop (same script)                   +41.5 ps at SS, +420.0 ps at FF (worst
                                                of the four banks, the flow's extracted
                                                timing)
``make scan-shift``                             passes, 16 chains, 26,252 flops, 4.1 s
``make reset-x``                                passes on the netlist and the RTL
``make equiv``                                  equivalent, 28 s
``make views`` with ``scripts/check_lef.py``    passes: 639 signal pins on their sides,
                                                19 open M7 bands
``make unit-accumulator``                       4 seeds pass, about 52,000 updates each
=============================================== ===========================================

Each of these checks was also run on broken inputs and failed there:
``make gate-selftest`` (scan chains and reset), ``make equiv-selftest``,
``make unit-selftest`` and the pytest cases of ``check_layout.py`` and
``check_lef.py``. The skew that ``check_layout.py`` reports without a limit
was 43.3 ps at the macros' clock pins at SS (the register files are clocked
last), against 7.9 ps at the port registers.

``.ci/run`` (``make check``) on a fresh clone of ``38015f6`` with an empty
home folder passed all ten steps in 35 minutes, 24 of them in sign-off's
layout checks on the routed block::

  === signoff-layout: passed in 1467 s
  check: 10 passed, 0 failed

RTL changes of this pass
------------------------

- ``cc88ec1``: the fetch decode's existence flags now cover their whole
  index range. The equivalence proof reported reads past the end of the five
  and three-entry vectors, which are X in the RTL's semantics. No result
  changes.

The testbench gained a check that ``apb_prdata`` holds between reads
(``47e0550``), which catches the former survivor 105, and the accumulator
unit bench catches survivor 92 by counting the A1 stage's clock edges. No
other report, review row or failing test asks for an RTL change.

RTL freeze
----------

The RTL is frozen at commit ``cc88ec1``. The outline that the 63% starting
utilization gave is fixed from here on and never grows:

==================== ==========================
die                  231.12 x 154.98 um (35,819 um2)
core                 228.96 x 152.82 um (34,990 um2)
starting utilization 63.6% of the core
==================== ==========================

From now on an RTL change needs a reason from a report, a review or a
failing test.

Not checked
-----------

``make signoff`` was not run as one command here: its steps (the whole run
and each own check) were run one by one on the same build, as above. DRC
ran on a fifth of the die's windows, as the command draws them. Shift
hold at FF has 6.7 ps in hand, and ``VDD`` drop 0.15 points below its limit
under an assumed bump map.

The release 1.3 ECO (eco-1.3)
=============================

The ``eco-1.3`` stage makes release 1.2's change, bit 2 of ``IRQ_STATUS``
and ``IRQ_ENABLE`` and ``ID`` version 0x04, with new cells on release 1.1's
routed database (the ``eco-1.1`` stage). The targets were committed in
``doc/plan.rst`` at ``09b4706``, before the stage's first run, and the
plan was then reviewed (rows 45 to 52 of ``doc/design_review.rst``). The
figures below come from the stage's reports (flow timing, in the
functional and the shift mode with sign-off's own constraints) and from a
sign-off run of the checks frozen, electrical, slack, placement and
routing on the working build of ``20294a9`` and from the first release run
of ``0dbf903`` (same DEF).

The patch
---------

``scripts/eco_cones.py`` compared release 1.1's synthesized netlist with
that of the release 1.3 RTL and found 4 changed endpoints and 2 new flops,
with 90 gates in their cones::

  changed  u_apb_regs.apb_prdata[2], [9], [10]   D
  new      u_apb_regs.irq_status[2], irq_enable[2]
  changed  u_apb_regs.irq                         D

Eleven gates of the old read-data cones drive nothing once the cones are
copied, and the stage removes them; the sign-off configuration lists each
one under ``[frozen] except``.

First runs: routing faults
--------------------------

The first run put the new cells in any gap that the fill left and routed
the 189 changed nets in a scratch copy with every other net held. The
router left 73 faults on M2 in the spliced layout::

  17 Short, 30 Lef58EolKeepOut, 18 Lef58SpacingEndOfLine, 5 Metal Spacing, 3 Corner Spacing
  Short M2 (45.59, 20.66) net:_056207_ inst:spare_apb_flop2

The scan flop carries M2 in its pins (four shapes between 0.036 and 0.162
um of the cell's height), so wherever a held M2 wire ran above a gap, a new
flop shorted with it, and the other faults were pins that the router could
not reach past held wires. Release 1.2's way of keeping clock wires clear,
by widening each one in the scratch copy, also left some 92,000 overlaps
that took the router's rounds; the changed signal nets took double
spacing on M4 and above instead, which gives the same free track there
(and from M2 up since the first release run, below).
``scripts/eco_sites.py`` then closed every gap with more than one M2 wire
above it to new cells, and every gap with any to flops. That route was
clean, but the APB corner has few such gaps, so cells landed up to 33 um
from their start and the slew at SS rose to 254 ps on 51 pins.

A repair on estimated wires after placement made things worse in one
place: it put the three existing loads of the APB reset's bypass net
behind a new buffer, and the inverted reset of release 1.1 then reached
208 ps on pins that the change never touched. A repair round on the routed
layout put a buffer beside each slow start cell, but with the one-wire
rule those buffers landed 13 to 25 um from their drivers and helped little.

The flow that closed
--------------------

- Gaps with at most two M2 wires above them take new cells, and flops take
  gaps with none (``--gate-tracks 2``).
- Where an existing net's new loads start more than 12 um from its driver,
  a ``BUFx4`` beside the driver takes them, and these buffers are legalized
  first, so they get the gaps nearest to their drivers: 11 of them.
- No repair on estimates. After the first route three repair rounds, each
  routed and checked, size up new gates, buffer new loads at their drivers
  where a net is over 180 ps at SS, put a hold buffer in front of each pin
  under +8.5 ps at FF in either mode, and move the new cells next to a
  routing fault to another gap.
- Every session propagates the clocks. The first runs of this series read
  the constraints before the tree was marked as built, so their functional
  timing was that of ideal clocks; their slew figures stand, their setup
  and hold do not.

::

  round 1: 199 nets to route again; 3 routing rule violations; 15 pins over 200 ps at SS
  round 2: 7 nets over 180 ps, 1 pin under 8.5 ps of hold; 6 drive and 1 hold buffers; 1 cell moved; 24 nets
  round 3: 2 nets over 180 ps; 1 drive buffer, 1 gate sized; 6 nets
  round 4: nothing to do; 0 wiring faults, 0 routing rule violations

The hold pin of round 2 is the new scan link into
``u_apb_regs.last_stalls[18]``, which the drive buffer on
``irq_status[2]``'s output had brought to +3.9 ps at FF in shift mode.

First release run: supplies and clock slew
------------------------------------------

The first release run from a clean checkout (``0dbf903``) built the same
DEFs as the working build, byte for byte, and sign-off failed two checks::

  FAIL  grid    fail pins: 400670 supply pins are on no net of their kind ... FILLER_0_1001/VDD ...
  FAIL  clocks  fail slew/func/TT: 62.666 ps (at most 60), u_cmd_cdc.u_core.status_stalls[9]$_DFF_P_/CLK; 28 of 26417 pins over

The repair rounds read their database back from a DEF, which keeps no
supply rules, so ``global_connect`` joined none of the fill and buffers
that they placed. The repair now gives the two rules again, and the
stage's last session stops if any supply pin is on no net.

The 28 clock pins hang on ``eco11_clock_net_5``, a leaf of the status
payload that runs through the APB corner. Its extracted capacitance rose
from 13.67 to 15.93 fF: new nets ran beside it on M2 and M3 for up to
3.8 um each (``eco13__030619_``, ``eco13__030612_``, ``_000112_`` and
others), where the changed nets then kept single spacing. Release 1.1 had
59.0 ps there, 1 ps under the limit. A second build gave the changed signal nets double
spacing from M2 up. The leaf then reached 60.8 ps (19 pins over), but the
new nets ran longer through the crowded corner and 23 data pins rose over
200 ps at SS (worst 253.6 ps at ``_087296_/A``); setup was +20.8 ps and
hold +6.82 ps. The landed stage keeps double spacing on M4 and above, with
the clock slew miss of the first release run open and listed in
``signoff/pending``. With the supply fix, a sign-off run of the grid and
frozen checks on the working build passed both.

Result
------

+-----------------------------+---------------------+---------------------+
| figure                      | release 1.1         | eco-1.3             |
+=============================+=====================+=====================+
| setup, flow, functional, SS | +14.8 ps            | +14.8 ps            |
+-----------------------------+---------------------+---------------------+
| hold, flow, FF, both modes  | +4.3 ps (merged     | +8.8 ps             |
|                             | mode)               |                     |
+-----------------------------+---------------------+---------------------+
| setup, sign-off             | +20.8 ps            | +20.3 ps            |
+-----------------------------+---------------------+---------------------+
| hold at FF, sign-off        | +3.4 ps             | +6.82 ps            |
+-----------------------------+---------------------+---------------------+
| slew at SS, sign-off        | passes              | passes (19 of 19)   |
+-----------------------------+---------------------+---------------------+
| clock slew at TT, sign-off  | 59.0 ps (passes)    | 62.7 ps, 28 pins    |
|                             |                     | over 60 ps (open)   |
+-----------------------------+---------------------+---------------------+

+---------------------------+---------+---------------------------------------------+
| figure (sign-off)         | eco-1.3 | of which                                    |
+===========================+=========+=============================================+
| cells added               | 164     | 92 of the patch (90 gates, 2 flops), 50 of  |
|                           |         | the island, 11 buffers at drivers of        |
|                           |         | existing nets, 7 drive buffers of the       |
|                           |         | repair, 4 hold buffers                      |
+---------------------------+---------+---------------------------------------------+
| start cells removed       | 11      | dead gates of the old read-data cones       |
+---------------------------+---------+---------------------------------------------+
| start cells moved,        | 0, 0    | frozen check 10 of 10                       |
| resized                   |         |                                             |
+---------------------------+---------+---------------------------------------------+
| nets rerouted             | 218     | target 400                                  |
+---------------------------+---------+---------------------------------------------+
| GDS layers                | V7, M8, | unchanged; every layer from the wells to M7 |
|                           | V8, M9  | changes where new cells stand or nets run   |
+---------------------------+---------+---------------------------------------------+

Hold buffers stand in front of the scan inputs of
``u_cmd_cdc.u_core.status_cycles[13]`` (release 1.1's +3.4 ps),
``collect_cycles[12]`` and ``[13]`` (+7.0 and +7.1 ps, beside the first)
and ``u_apb_regs.last_stalls[18]``. Sign-off's worst hold at FF is now
+6.82 ps on a line-buffer macro's address input, a path that the change
does not touch and that release 1.1 also had.

The two new flops land where a scan flop fits under the held wiring, at
(35.9, 24.6) and (37.3, 24.6) um, about 27 um north-east of the bits
beside them, and take ``clknet_leaf_3_pclk``, the
ungated ``pclk`` leaf nearest to them (3 loads after, its driver 30 um
away). Their clock arrives at 142 ps at SS, against 226 ps at the
``apb_prdata`` registers; the worst hold into the changed registers at FF
is +51.6 ps and the worst setup into them +5,163 ps at SS. They join chain
15 after ``last_stalls[22]``, which grows from 258 to 260 flops.

The worst paths through the new logic, from ``reports/new_logic_ss.rpt``
and ``new_logic_ff.rpt``::

  setup SS  u_apb_regs.irq/D            5163.4
  hold  FF  u_apb_regs.apb_prdata[9]/D    51.6

Timing by mode
--------------

Release 1.2's stage timed one merged mode with ``scan_en`` and
``test_mode`` free, and its worst path was one that no sign-off mode has::

  max_delay/setup group path delay
  u_apb_regs.irq$_SDFF_PP0_/D   839.14  931.73  -92.59 (VIOLATED)

This stage times the functional mode and then the shift mode, each with
sign-off's own constraints. Its worst paths of each group in the
functional mode at SS::

  core_clk     g_accumulator[2].u_accumulator.u_round.result[1]/D    14.77
  path delay   u_cmd_cdc.u_apb.report_stalls[15]/D                  537.84
  apb_clk      u_apb_regs.irq/D                                    5163.43

Slew in the flow
----------------

The flow's own electrical report at SS shows 7 pins up to 3.1 ps over
200 ps, on three nets that the change does not touch
(``u_cmd_cdc.u_apb.report_cycles[13]`` and ``report_stalls[0]`` outputs, and
``eco11__000252_``). Their extracted capacitance rose by 1.5 to 6% from
new wires beside them on M2 and M3, where the changed nets keep the normal
spacing. Sign-off times them lower (``report_cycles[19]/SI``, the worst
of them, at 183.5 ps in release 1.1), and its electrical check passes 19 of
19 items on this layout.

Spare island
------------

``spare_apb`` holds 50 cells between (13.6, 6.5) and (46.9, 41.6) um,
with their middle at (41.3, 10.5) um. Its four flops stand where a scan
flop fits, two of them 14 um from the middle and the others 31 and 38 um. The spare check
passes with the island given master by master. The paper check of release
1.2's gate map against the placed island (``make island-fit-1.3``) gives
each map gate the nearest cell of its kind::

  island at (41.3, 10.5) um, 50 cells
    report_valid_n         35.1 um  pin
    status_selected        34.2 um  net
    stalls_31_n            31.6 um  pin
  island_fit: PASS, longest net 35.1 um (report_valid_n), against 40 um

Not done: the map was not routed or timed on the island.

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
spacing on M4 and above instead, which was meant to give the same free
track there. It did not, as the section on the third attempt below shows.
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
- The scratch routing session keeps the track beside every held clock
  wire, and beside every net within 30 ps of the slew limit before the
  change, free (third attempt, below).
- Every session propagates the clocks. The first runs of this series read
  the constraints before the tree was marked as built, so their functional
  timing was that of ideal clocks; their slew figures stand, their setup
  and hold do not.

::

  round 1: 199 nets to route again; 3 routing rule violations; 10 pins over 200 ps at SS
  round 2: 8 nets over 180 ps, 1 pin under 8.5 ps of hold; 6 drive and 1 hold buffers,
           2 gates sized; 1 cell moved; 26 nets
  round 3: nothing to do
  round 4: nothing to do; 0 wiring faults, 0 routing rule violations

These are the rounds of the build with the third attempt below (``5aa22d9``).
The hold pin of round 2 is the new scan link into
``u_apb_regs.last_stalls[18]`` (+5.0 ps at FF in shift mode), which the
drive buffer on ``irq_status[2]``'s output slows.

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
hold +6.82 ps. With the supply fix, a sign-off run of the grid and frozen
checks on the working build passed both.

Third attempt: free tracks kept by wires
----------------------------------------

The first release run's layout showed why neither spacing rule had served.
The router kept a changed net's double spacing from other changed nets,
not from the held wires, which the scratch copy turns into fixed special
wiring: the changed nets ran on the track next to a held signal wire for
about 1,470 um on M4 to M7, and next to a clock wire in 876 places. And
the leaf of the status payload, ``eco11_clock_net_5``, is one of the 11
leaves that release 1.1's ECO made, whose nets are typed as signals, so
nothing in the stage had treated it as a clock. ``flow/clock_clearance.tcl``
now reads the final database and lists every run of a changed net on the
track next to a clock wire, a clock wire being a net typed as a clock or
one with a clock pin on it. On the first release run's layout it fails::

  207 changed nets, 876 runs, 273 longer than two tracks on M4 to M7
  M4  3.045 um  eco11_clock_net_5  eco13__030612_  FAIL
  M5  2.964 um  eco11_clock_net_5  eco13__030619_  FAIL

The scratch session now puts a wire of a pinless net, which never leaves
the session, on the free stretches of the track on each side of every held
clock wire on M3 to M7 in the area of the change. Blockages had been tried
for this in release 1.2 and again here: the router gives them the
wide-metal spacing and left some 12,000 faults against held wires. The
keep-out wires break rules against held wires in places too, but the
router counts those apart from the changed nets, and they never reach the
layout. M3 stays open for 0.08 um around the changed nets' pins, since
with no opening the first round left two shorts between changed nets on M2,
which extraction refuses.

The first build of this kept the leaf at 14.2 fF in the flow's extraction
(release 1.1: 13.7, first release run: 15.9), but three pins of untouched
nets rose to 201.8 ps at SS in sign-off (``report_cycles[19]/SI``,
``eco11__116659_/A``), where release 1.1 had about 184 ps: with the clock
tracks closed, the new nets ran beside other wires instead. Their drivers
keep their sizes, so the repair cannot mend them. The first session now
lists the 17 nets over 170 ps at SS before the change
(``first/reports/tight_nets.txt``), and the routing keeps their tracks free
in the same way. That build passed sign-off's clocks, electrical, slack,
frozen, grid and routing checks on the working build of ``1817514``, with
the clock slew at 58.7 ps at TT::

  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  FAIL  clocks       16 of 17 items passed
        fail pending/slew/*: nothing fails under the pending row dwb_1_3:clocks:slew/*: remove the row
  figures: setup_slack_ns=0.020353 hold_slack_ns=0.006816 clock_slew_ps=58.665

and the pending row was removed. Its repair rounds also showed a fault of
the repair rule: on two nets whose slow pins are existing loads
(``_027210_``, the APB reset's bypass, and ``_000120_``), each round put a
new drive buffer in front of the last one, three in series. A drive buffer
of an earlier round no longer counts as a new load.

Result
------

The figures are those of ``5aa22d9``, from the stage's reports and from
the release run (``runs/release_1_3.rst``), which ended in ``SIGNOFF PASS
dwb_1_3``.

+-----------------------------+---------------------+---------------------+
| figure                      | release 1.1         | eco-1.3             |
+=============================+=====================+=====================+
| setup, flow, functional, SS | +14.8 ps            | +4.7 ps             |
+-----------------------------+---------------------+---------------------+
| hold, flow, FF, both modes  | +4.3 ps (merged     | +9.0 ps             |
|                             | mode)               |                     |
+-----------------------------+---------------------+---------------------+
| setup, sign-off             | +20.8 ps            | +20.8 ps            |
+-----------------------------+---------------------+---------------------+
| hold at FF, sign-off        | +3.4 ps             | +6.82 ps            |
+-----------------------------+---------------------+---------------------+
| slew at SS, sign-off        | passes              | passes, worst       |
|                             |                     | 196.3 ps            |
+-----------------------------+---------------------+---------------------+
| clock slew at TT, sign-off  | 59.0 ps             | 58.7 ps             |
+-----------------------------+---------------------+---------------------+

+---------------------------+---------+---------------------------------------------+
| figure (sign-off)         | eco-1.3 | of which                                    |
+===========================+=========+=============================================+
| cells added               | 163     | 92 of the patch (90 gates, 2 flops), 50 of  |
|                           |         | the island, 11 buffers at drivers of        |
|                           |         | existing nets, 6 drive buffers of the       |
|                           |         | repair, 4 hold buffers                      |
+---------------------------+---------+---------------------------------------------+
| start cells removed       | 11      | dead gates of the old read-data cones       |
+---------------------------+---------+---------------------------------------------+
| start cells moved,        | 0, 0    | frozen check 10 of 10                       |
| resized                   |         |                                             |
+---------------------------+---------+---------------------------------------------+
| nets rerouted             | 217     | target 400                                  |
+---------------------------+---------+---------------------------------------------+
| GDS layers                | V7, M8, | unchanged; every layer from the wells to M7 |
|                           | V8, M9  | changes where new cells stand or nets run   |
+---------------------------+---------+---------------------------------------------+

The flow's own setup at SS fell from +14.8 to +4.7 ps, on
``u_stall_count.output_wait[4]``, whose path runs through release 1.1's
ECO gates beside the APB corner: with the clock tracks and those of the
tight nets closed, new wires run beside that path instead. Sign-off times
the layout at +20.8 ps, as release 1.1, so this was left as it is.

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
away). Their clock arrives at 138 ps at SS, against 221 ps at the
``apb_prdata`` registers; the worst hold into the changed registers at FF
is +51.0 ps and the worst setup into them +5,184 ps at SS. They join chain
15 after ``last_stalls[22]``, which grows from 258 to 260 flops.

The worst paths through the new logic, from ``reports/new_logic_ss.rpt``
and ``new_logic_ff.rpt``::

  setup SS  u_apb_regs.irq/D            5183.7
  hold  FF  u_apb_regs.apb_prdata[9]/D    51.0

Timing by mode
--------------

Release 1.2's stage timed one merged mode with ``scan_en`` and
``test_mode`` free, and its worst path was one that no sign-off mode has::

  max_delay/setup group path delay
  u_apb_regs.irq$_SDFF_PP0_/D   839.14  931.73  -92.59 (VIOLATED)

This stage times the functional mode and then the shift mode, each with
sign-off's own constraints. Its worst paths of each group in the
functional mode at SS::

  core_clk     u_stall_count.output_wait[4]/D                         4.68
  path delay   u_cmd_cdc.u_apb.report_stalls[15]/D                  543.39
  apb_clk      u_apb_regs.irq/D                                    5183.73

Slew in the flow
----------------

The flow's own electrical report at SS shows 3 pins up to 6.9 ps over
200 ps, the existing loads ``eco11__087977_/A`` to ``eco11__087979_/A`` of
the APB reset's bypass net ``_027210_``, which gained a load and whose
driver keeps its size. The repair's drive buffer took the new load off it
(225.8 ps before), and sign-off times those pins at 196.3 ps at SS, the
worst data slew of the layout, so its electrical check passes 19 of 19
items. The flow times slew higher than sign-off throughout, by about 10 ps
on these pins.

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

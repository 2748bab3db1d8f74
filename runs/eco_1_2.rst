The release 1.2 ECO (eco-1.2)
=============================

The ``eco-1.2`` stage adds the long-stall bit of ``IRQ_STATUS`` and
``IRQ_ENABLE`` and ``ID`` version 0x03 to release 1.1's routed database, in
metal only, on release 1.1's spare cells. Its inputs are
``eco/rtl-1.2.patch`` (synthesized with release 1.0's script for the
equivalence reference) and ``eco/spares-1.2.map``, the change written by
hand in the spare cells' kinds. The targets in Leven-DWB specification,
section Release 1.2 by metal-only ECO, were committed in ``6fb001b``,
before the first run of the stage. The figures below come from the stage's
reports (flow timing) and from the sign-off runs of the stage as built from
``25dd615``: the release run (``runs/release_1_2.rst``) and the whole
sign-off with ``--record`` on the working build, whose DEF is the same byte
for byte. The first routing, recorded in ``4d3c6f9`` and compared in section
Clock wires kept clear, gave ``SIGNOFF OPEN dwb_1_2: 28 passed; open:
electrical`` in its record run.

What the stage changed
----------------------

No cell was added, removed, moved or resized: sign-off's frozen check kept
ports, pins, pin order, outline, placement and base layers, and the
supply grid's layers V7, M8, V8 and M9, against release 1.1's DEF, with no
exception (10 of 10 items).

+-----------------------------+----------------------------------------------+
| figure                      | value                                        |
+=============================+==============================================+
| spare cells used            | 31 of 255: island 0_0 13 (1 flop, 3 NAND2,   |
|                             | 4 NOR2, 3 INV, 1 AO22, 1 buffer), 1_0 13     |
|                             | (1 flop, 4 NAND2, 4 NOR2, 2 INV, 1 AO22,     |
|                             | 1 buffer), 0_1 4 (2 NAND2, 1 INV, 1 AO22),   |
|                             | 1_1 1 INV                                    |
+-----------------------------+----------------------------------------------+
| tie connections cut         | 63 spare inputs taken off 7 tie nets         |
+-----------------------------+----------------------------------------------+
| nets that gained or lost a  | 64, every one of them routed again and       |
| pin                         | nothing else                                 |
+-----------------------------+----------------------------------------------+
| nets rerouted (sign-off)    | 64, target at most 70                        |
+-----------------------------+----------------------------------------------+
| GDS layers changed          | M1 (landing pads of V1 only), V1, M2, V2,    |
|                             | M3, V3, M4, V4, M5, V5, M6, V6, M7           |
+-----------------------------+----------------------------------------------+
| GDS layers unchanged        | everything below V1, V7, M8, V8, M9, and the |
|                             | pin and label layers                         |
+-----------------------------+----------------------------------------------+

The layer list comes from ``reports/gds_layers.rpt`` of the stage, which
compares the two GDS files layer by layer (the top cell's own shapes as
merged regions, and its via and cell instances by placement)::

  changed 19/0 (M1 drawing): 129 added VIA_VIA12, 101 removed VIA_VIA12
  changed 40/0 (M4 drawing): 11.965 um2 of own shapes differ, 356 added VIA_VIA34, 633 added VIA_VIA45, ...
  changed 70/0 (M7 drawing): 5.272 um2 of own shapes differ, 59 added VIA_VIA67, 12 removed VIA_VIA67

Timing
------

+------------------------------+----------------------+----------------------+
| sign-off figure              | release 1.1          | release 1.2          |
+==============================+======================+======================+
| setup, worst over modes and  | +20.8 ps             | +20.5 ps             |
| corners                      |                      |                      |
+------------------------------+----------------------+----------------------+
| hold, worst (at FF)          | +3.4 ps              | +6.82 ps             |
+------------------------------+----------------------+----------------------+
| slew at SS, 200 ps limit     | met                  | 62 pins over, worst  |
|                              |                      | 317 ps               |
+------------------------------+----------------------+----------------------+

The scan link into ``u_cmd_cdc.u_core.status_cycles[13]``, at +3.4 ps in
release 1.1, now passes through ``spare_0_0_buf1``, 21 um from it, and the
stage times its hold at FF at +42.3 ps. The new logic sits in the APB
domain at 10 ns, so its setup has hundreds of picoseconds to spare; the
stage's worst paths into the patch's registers at FF::

  spare_1_0_flop1/D (SDFHx1_ASAP7_75t_R)  894.0  343.6  550.4 (MET)
  spare_0_0_flop1/D (SDFHx1_ASAP7_75t_R)  895.6  272.5  623.2 (MET)
  spare_0_0_flop1/D hold                   148.6  207.9   59.3 (MET)
  u_cmd_cdc.u_core.status_cycles[13]$_DFF_P_/SI hold  229.3  271.5  42.3 (MET)

The layout's own timing shows ``irq`` at -97.6 ps on a path from
``presetn`` through the reset synchronizer's test bypass, against the
reset's 909 ps bound. The layout leaves ``test_mode`` free; sign-off holds
it at 0 in the functional mode, where the bypass is off, and bounds the
reset at 10 ns in shift mode, and its slack check passes in both.

The new flops take their clock from the nearest ungated leaf of ``pclk``.
At FF, ``irq_enable[2]`` (``spare_0_0_flop1``, ``clknet_leaf_5_pclk``, 11
loads after the change) sees the clock at 130.0 ps and ``irq_status[2]``
(``spare_1_0_flop1``, ``clknet_leaf_6_pclk``, 10 loads) at 141.9 ps. The
registers of the same bits 1, ``irq_status[1]`` and ``irq_enable[1]``, see
it at 129.2 and 129.3 ps. Sign-off's clock check passes with a worst
clock-pin slew of 59.0 ps at TT against its 60 ps.

The slew limit
--------------

The spare cells have drive 1, and an island holds 13 logic cells. The
islands nearest the APB registers lie 20 um (0_0) and about 50 um (1_0 and
0_1) from them, and 45 to 55 um from each other. Extracted wire here is
0.15 to 0.33 fF a micron, 0.25 on average, so a drive-1 cell meets the
constraints' 200 ps slew at SS only up to about 40 um of wire, and a spare
buffer up to about 80. The change needs 28 gates near the APB corner, more
than island 0_0 holds, and every mapping therefore has nets between
islands.

+-----------+----------------------------------------------+-------------------------+
| attempt   | mapping and routing                          | slew at SS over 200 ps  |
+===========+==============================================+=========================+
| 1         | each gate in the nearest island with a cell  | 99 pins in the stage's  |
|           | of its kind; routing as the flow's           | report, worst 437 ps    |
+-----------+----------------------------------------------+-------------------------+
| 2         | the same map, with the new wires held to M4  | worst 422 ps, and 480   |
|           | and above, and then at double spacing        | ps with double spacing  |
+-----------+----------------------------------------------+-------------------------+
| 3         | logic rebuilt for the islands (three AO22    | 74 pins in sign-off,    |
|           | forms, stall bits 28, 29 and 31 joined in    | worst 330 ps            |
|           | island 1_0 and carried on by a spare         | (``spare_0_1_mux0/A2``) |
|           | buffer, stronger existing nets tapped); spare|                         |
|           | cells chosen by estimated slew and wire;     |                         |
|           | new wires on M4 to M7                        |                         |
+-----------+----------------------------------------------+-------------------------+

Attempt 3 is the map as committed. Its first routing gave 74 pins over in
sign-off, worst 330 ps, and with the clock wires kept clear (below) it
gives 62 pins, worst 317 ps at ``spare_0_1_mux0/A2``. The nets over the
limit are the links between islands and the existing nets that the change
extends to them (the 0x018 decode, stall bits 28 to 31). At TT 3 pins are
over, worst 211 ps.

A count of gates bounds what any further mapping can do. A probe of
release 1.1's netlist (``scripts/eco_spare_map.py --probe`` with
``eco/probe-1.2.map`` in place of the map, which lists the candidate
signals as taps) finds existing nets for the inverted write
access, the 0x018 decode in both polarities, the inverted 0x014 and 0x000
decodes, the reset in both polarities and ``apb_pwdata[2]`` gated by the
reset, but none for the write strobe of ``IRQ_STATUS``, the positive 0x014
or 0x000 decode, or the report's load gated by the reset. With every one of
those nets taken, the change still needs 20 gates of two or more inputs:
9 NOR2, 8 NAND2 and 3 AO22 (7 of them for the long-stall OR of the eight
``STALLS`` bits, whose flops only give QN). Islands 0_0 and 1_0 together
hold 8 NOR2, 8 NAND2 and 2 AO22, so at least two gates must sit in a third
island, 50 um or more from both, even before counting that 1_0 itself lies
about 50 um from the APB registers. Each such gate takes two or more
signals from the other islands or the APB corner and returns one, over
distances that a drive-1 cell does not
carry within 200 ps, and the four spare buffers of the two islands cannot
carry them all. The miss therefore stands in ``signoff/pending``; closing it
needs more or stronger spare cells near the APB corner, which is a
base-layer change.

Clock wires kept clear
----------------------

The first routing of this map ran two of the extended nets beside core
clock trunks on M6: ``_030994_`` (the kept ``pwdata[2]``) for about 18 um
beside ``clknet_2_1__f_clk``, and ``eco11__030846_`` (the ``ID`` decode)
beside ``clknet_leaf_3_clk``. The extraction gave those clock nets 1.0 and
1.2 fF more, 1.5 and 0.9 fF of it coupling to those two nets, and the
registers below them saw the clock 2.5 ps later at SS. Among them is a
group of west input registers, so the layout check's skew at those
registers rose from 18.2 to 20.2 ps from the mean, over its 20 ps, while
sign-off's port skew read 19.9 ps. The routing session now widens each
fixed clock wire on M4 to M7 by a track on each side, so that a new wire
keeps at least one free track from it. Blockages were tried first and did
not serve: the router kept working on their overlaps with existing wires
and left five rule faults on M2 beside one pin of the ``ID`` decode. Wires
widened from M3 up left the same faults, so M1 to M3 stay open.

+--------------------------------------------+-----------------+-----------------+
| figure                                     | first routing   | clock wires     |
|                                            | (``4d3c6f9``)   | kept clear      |
+============================================+=================+=================+
| west input registers at SS, farthest from  | 20.2 ps         | 18.4 ps         |
| the mean (flow timing, at most 20 ps)      |                 |                 |
+--------------------------------------------+-----------------+-----------------+
| layout check                               | 48 of 49        | 49 of 49        |
+--------------------------------------------+-----------------+-----------------+
| slew at SS over 200 ps (sign-off)          | 74 pins, worst  | 62 pins, worst  |
|                                            | 330 ps          | 317 ps          |
+--------------------------------------------+-----------------+-----------------+
| setup, hold at FF (sign-off)               | +20.8, +6.84 ps | +20.5, +6.82 ps |
+--------------------------------------------+-----------------+-----------------+
| nets rerouted, GDS layers changed          | 64; M1 to M7,   | the same        |
|                                            | V1 to V6        |                 |
+--------------------------------------------+-----------------+-----------------+

The router's count at the end of the session, about 92,000, lists the
widened wires against their neighbours; the stage's own check of the
spliced layout, which has no widened wire, finds no wiring or rule fault.

What was not run
----------------

The stage's own timing and slew are flow figures; the sign-off figures
above come from the release run. DRC ran on the windows that the sign-off
command draws. The views built from this stage pass their model check at
every corner (integration notes, section Timing models).

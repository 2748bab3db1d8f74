Static IR drop at every phase of the bump grid
=============================================

route-5 passed the IR check with 2.85% on ``VDD`` and 1.88% on ``VSS``, fed
under an assumed grid of bumps 100 um apart whose ``VDD`` bump stood on the
die's centre. That phase put three ``VDD`` bumps in one row on the block.
The four instances at the NPU top sit at other phases under the top's bumps,
and at some of them only two bumps of a net land on the block, with its
corners more than 100 um from either.

Phases of the route-5 grid
--------------------------

``scripts/ir_sources.py`` now takes the phase of the ``VDD`` grid against
the die's centre, as a fraction of the pitch in x and y, with ``VSS`` half a
pitch from it in both directions. A bump feeds the block where any of its
20 um pad lies on the die. To judge grids quickly we reran the solver script
of route-5's sign-off run by hand, with the same instance power and other
feed points (scratch runs in the build folder, not part of the project). At
phase (0, 0) it gave the sign-off figures again, 2.85% and 1.89%.

Over the 16 phases at quarter pitches the worst were 3.64% on ``VDD`` at
(0.25, 0) and 3.36% on ``VSS`` at (0.75, 0.5). Both have two bumps of the
net in one row, at x = 40.56 and 140.56 um. A finer search around them found
4.07% on ``VDD`` at (0.25, 0.875), where the row sits at y = 64.99 um and
the next row's pads just miss the die's north edge, and 3.83% on ``VSS`` at
(0.75, 0.375), the same geometry for the other net. The worst cells lay
around (195, 145) um, 127 um from the nearer bump, and the worst node was
the register file of accumulator 1 near (175, 104) um.

Diagnosis
---------

Fed over every M9 strap along its whole length, the route-5 grid still
dropped 1.04%, all of it at the four register files. Each register file draws
about 6 mW through 45 M4 rails, and only one M5 strap of each net, 0.12 um
wide, crossed its 8.36 um width. Its vias to the M6 straps carried the whole
current. Elsewhere the part below M9 stayed under 0.5%, so at the worst
phase about 3.5 of the 4.07 points were spreading from two bumps through M8
and M9, with some help from M5, M6 and M7. M8 and M9 are 0.4 ohm a square
and each net covered 43% of them. The grid's M5 and M6 straps stood every
5.4 um, sparser than the kit's stock grid (M5 every 2.16 um, M6 every
4.32 um).

Attempts
--------

Each attempt was a whole flow run from the floorplan in a build folder of
its own, and each figure comes from the same hand run of the solver on that
layout, at the worst phase of each net.

============================================ =========== =========== ===============================
grid                                         ``VDD`` at  ``VSS`` at  layout
                                             (0.25,      (0.75,
                                             0.875)      0.375)
============================================ =========== =========== ===============================
route-5: M5 0.12 um and M6 0.288 um every    4.07%       3.83%       signed off
5.4 um; M8 and M9 0.48 um, 0.08 um apart
(43%)
1a. own M5 straps over each macro, every     4.13%       4.41%       register files 0.45% below M9,
1.08 um                                                              but the core's M5 straps were
                                                                     cut at the macros, so cells
                                                                     between stacked macros lost
                                                                     them (1.06%); dropped
1b. core M5 every 2.16 um, the stock pitch   3.47%       3.45%       clean, setup +18.2 ps
2. and M8 and M9 0.496 um, 0.04 um apart     3.25%       3.28%       clean, setup +14.3 ps
(46%), the widest under the LEF's 0.5 um
spacing rule
3. and M6 every 2.7 um                       3.02%       3.02%       one router marker left
4. and M6 every 2.16 um, M5 0.216 um wide    2.75%       2.75%       clean, setup +14.8 ps,
                                                                     hold +8.9 ps (flow)
============================================ =========== =========== ===============================

Attempt 1b gives every register file four M5 straps of each net and feeds
the cells' rails twice as often; fed over every M9 strap, the worst node
fell from 1.04% to 0.31%. Attempts 2 to 4 cut the spreading. M8 and M9
cannot cover more than 46% at this spacing rule, so the rest comes from the
lower layers. M5 and M6 now give 10% and 13% of each net's cover, at the
cost of more of their tracks than the stock grid. The router still left no
overflow and no marker, and timing in the flow stayed about where it was.
M7 stays as it was, since the kit's width table stops at 0.544 um and a
third of its tracks belong to the top.

Sign-off at every phase
-----------------------

``scripts/ir_phases.sh -j 6`` ran ``signoff run signoff/dwb.toml --only
power,ir`` on route-6 (the flow of attempt 4 in ``build/dwb``) at the 16
quarter-pitch phases and at the two worst phases of the search above, each
with its own feed-point file and ``--out`` folder. Power in each run was
102.8 mW at TT, 58.5 mW of it in the macros, as before. The drop in percent
of the supply, with the number of bumps of each net on the block:

======= ======= ========= ========= ==============
x phase y phase ``VDD``   ``VSS``   bumps VDD; VSS
======= ======= ========= ========= ==============
0       0       1.67      1.01      3; 4
0       0.25    1.21      1.14      6; 4
0       0.5     1.17      1.64      6; 2
0       0.75    1.24      1.07      6; 4
0.25    0       2.51      1.38      2; 4
0.25    0.25    1.99      1.52      4; 4
0.25    0.5     1.83      2.11      4; 2
0.25    0.75    1.96      1.53      4; 4
0.5     0       1.69      1.16      2; 6
0.5     0.25    1.09      1.30      4; 6
0.5     0.5     1.02      1.64      4; 3
0.5     0.75    1.12      1.19      4; 6
0.75    0       2.11      1.76      2; 4
0.75    0.25    1.53      1.88      4; 4
0.75    0.5     1.36      2.39      4; 2
0.75    0.75    1.50      1.90      4; 4
0.25    0.875   **2.77**  1.40      2; 4
0.75    0.375   1.39      **2.71**  4; 2
======= ======= ========= ========= ==============

Every phase passes. The worst is 2.77% on ``VDD`` at (0.25, 0.875), with
``VDD`` bumps at (40.56, 64.99) and (140.56, 64.99) um. The sign-off run's
report line::

  pass drop/VDD: 2.7709 % (at most 3)

The committed feed points (``signoff/dwb_bumps.toml``) are those of this
phase, so every whole sign-off run judges the worst case found. The same
hand run of the solver over all 64 eighth-pitch phases found nothing worse
than these two (2.75% on either net), and at (0.25, 0.875) the third column
of bumps and the second row both miss the die by under 1 um, so no phase
between the ones examined puts fewer bumps on the block.

At the centred phase of route-5 the drop fell from 2.85% to 1.67% on
``VDD`` and from 1.88% to 1.01% on ``VSS``.

Not done
--------

Current density is not judged, since ASAP7's LEF gives no limits. The bump
map, the pad size and the top's connection from each pad to the block's
straps remain assumptions until the NPU top gives its bump map.

Runs
====

Each row is one run of the flow at full size. Timing is setup at SS with
5% OCV and the 27 ps uncertainty; before the clock tree the clock is ideal.
Hold is the worst of SS and FF in the functional mode.
Area is the standard-cell area reported by the stage (macros excluded).
A record of each run that decided something is in this folder.

======== ========== ========= ========= ========= ====== ======== ========= ========= =======================
run      commit     stage     WNS (ps)  TNS (ps)  hold   overflow DRC       area um2  record
======== ========== ========= ========= ========= ====== ======== ========= ========= =======================
syn-1    (working)  synthesis -59 est.  n/a       n/a    n/a      n/a       13,175    `first_synthesis.rst`_
syn-2    17420f4    synthesis +3 est.   n/a       n/a    n/a      n/a       13,362    `first_synthesis.rst`_
place-1  17420f4    placement -4.5      -32.7     n/a    n/a      n/a       16,198    `first_placement.rst`_
place-2  0733ec2    placement +3.5      0         n/a    n/a      n/a       16,267    (table only)
route-1  cf547b7    ECO       +17.0     0         +4.9   0        32        18,065    `first_route.rst`_
route-2  19f9a2e    ECO       +23.2     0         +4.0   0        0         17,729    `second_route.rst`_
route-3  e415572    ECO       +9.5      0         +6.6   0        0         17,735    `first_signoff.rst`_
route-4  db338e3    ECO       +19.2     0         +7.7   0        0         17,522    `first_ir.rst`_
route-5  66de5ed    ECO       +19.3     0         +7.8   0        0         17,506    `second_signoff.rst`_
grid-1   (working)  ECO       +18.2     0         +9.1   0        0         17,689    `bump_phases.rst`_
grid-2   (working)  ECO       +14.3     0         +8.9   0        0         17,697    `bump_phases.rst`_
grid-3   (working)  ECO       +16.0     0         +8.9   0        1         17,694    `bump_phases.rst`_
route-6  2e00246    ECO       +14.8     0         +8.9   94 adj.  0         17,608    `bump_phases.rst`_
rel-1.0  f0b45a9    sign-off  +20.8     0         +6.8   94 adj.  0         17,608    `release_1_0.rst`_
eco-1.1  f6af3d4    ECO-1.1   +14.8     0         +4.3   n/a      0         17,733    `eco_1_1.rst`_
rel-1.1  f6af3d4    sign-off  +20.8     0         +3.4   n/a      0         17,733    `release_1_1.rst`_
eco-1.2  4d3c6f9    ECO-1.2   -97.6     -97.6     +7.9   n/a      0         17,733    `eco_1_2.rst`_
rel-1.2  4d3c6f9    sign-off  +20.8     0         +6.8   n/a      0         17,733    `release_1_2.rst`_
eco-1.2b 25dd615    ECO-1.2   -92.6     -92.6     +7.9   n/a      0         17,733    `eco_1_2.rst`_
rel-1.2b 25dd615    sign-off  +20.5     0         +6.8   n/a      0         17,733    `release_1_2.rst`_
eco-1.3  0dbf903    ECO-1.3   +14.8     0         +8.8   n/a      0         17,748    `eco_1_3.rst`_
rel-1.3a 0dbf903    sign-off  +20.3     0         +6.8   n/a      0         17,748    `eco_1_3.rst`_
eco-1.3b 5aa22d9    ECO-1.3   +4.7      0         +9.0   n/a      0         17,748    `eco_1_3.rst`_
rel-1.3  5aa22d9    sign-off  +20.8     0         +6.8   n/a      0         17,748    `release_1_3.rst`_
rel-1.3b 167f568    sign-off  +20.8     0         +6.8   n/a      0         17,748    `release_1_3b.rst`_
======== ========== ========= ========= ========= ====== ======== ========= ========= =======================

The synthesis estimates come from the synthesis tool's own layout estimate
with ideal clocks; they are not timing of a layout.

.. _first_synthesis.rst: first_synthesis.rst
.. _first_placement.rst: first_placement.rst

place-2  is the same flow on the RTL after the testbench's fixes (82,493
synthesized cells, 63.7% at the start, forwarding loop +54.8 ps in its worst
bank); it is the CI run of that commit. The mutant runs are recorded in
`first_mutants.rst`_.

.. _first_mutants.rst: first_mutants.rst
.. _first_route.rst: first_route.rst
.. _second_route.rst: second_route.rst
.. _first_signoff.rst: first_signoff.rst
.. _first_ir.rst: first_ir.rst
.. _second_signoff.rst: second_signoff.rst
.. _bump_phases.rst: bump_phases.rst
.. _release_1_0.rst: release_1_0.rst
.. _eco_1_1.rst: eco_1_1.rst
.. _release_1_1.rst: release_1_1.rst

route-5  carries the last RTL change (commit ``cc88ec1``) and the denser M8
and M9 grid; its whole sign-off runs, the project's own checks and the RTL
freeze are in `second_signoff.rst`_. The same commit at eight threads gives
the same DEF byte for byte.

grid-1 to grid-3 and route-6 are the power-grid attempts of
`bump_phases.rst`_, each a whole flow from the floorplan in a build folder
of its own (M5 every 2.16 um; then M8 and M9 at 46%; then M6 every 2.7 um;
route-6  with M6 every 2.16 um and M5 0.216 um wide). Hold there is the
flow's worst at FF. route-6's global route ends with 94 tracks over the
adjusted capacity on 82 gcell edges, all of which still have free tracks,
on M2 (41), M4 (49) and M6 (4). The denser M5 straps' via stacks are the
likely cause, since route-5 had none. The detailed router leaves no
marker, and sign-off's routing check passes.
Area of the grid rows is the ECO stage's design area less the 8,848 um2 of
the macros; that of route-6 is sign-off's cell area.

rel-1.0  is ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of
the release commit: the same layout as route-6, judged by the whole sign-off
run (its WNS and hold are sign-off's, the other rows' the flow's).

eco-1.1  is the ECO stage of release 1.1 on route-6's database (flow
timing; its global route is incremental, so no overflow is reported), and
rel-1.1  is ``make signoff-1.1 SIGNOFF_ARGS=--release`` from a clean checkout
of that commit, judged by the whole sign-off run. Their area is sign-off's
cell area, spare cells included.

eco-1.2  is the metal-only ECO stage of release 1.2 on eco-1.1's database
(flow timing). Its WNS is the layout's own path from ``presetn`` through
the reset synchronizer's test bypass to ``irq``, which the layout's
constraints leave open and sign-off's modes do not time; no cell is added,
so its area is eco-1.1's. rel-1.2 is ``make signoff-1.2
SIGNOFF_ARGS=--release`` from a clean checkout of that commit; it is not
signed off, since its slew at SS breaks the limit (the listed miss).
eco-1.2b and rel-1.2b are the same from ``25dd615``, whose ECO routing keeps
a track free beside each clock wire on M4 and above and whose views and
bench were mended.

.. _eco_1_2.rst: eco_1_2.rst
.. _release_1_2.rst: release_1_2.rst

.. _eco_1_3.rst: eco_1_3.rst

.. _release_1_3.rst: release_1_3.rst

.. _release_1_3b.rst: release_1_3b.rst

eco-1.3 gives the flow's timing in the functional and shift modes with
sign-off's constraints, not the merged mode of the earlier ECO rows.
rel-1.3a is the first release run of release 1.3, stopped after its grid
check had failed (fill without supply connections) and its clocks check
had found 28 clock pins over 60 ps at TT; its DEF was the working build's,
byte for byte. eco-1.3b is the stage after the third attempt at the clock
slew (free tracks beside clock wires and tight nets); its flow setup is
lower on a path of release 1.1's ECO gates beside the APB corner, which
sign-off times at +20.8 ps. rel-1.3 is the release run of ``5aa22d9``,
which ended in SIGNOFF PASS. rel-1.3b is the release run of ``167f568``,
with the lane assertions mended, slow-clock resets in the bench and the
views held to 8 ps on both sides; its layout is rel-1.3's, and it ended in
SIGNOFF PASS.

Static IR drop fed under bumps
==============================

Until this run the sign-off analysis fed each supply net over every M9
strap along its whole length, which gave 1.21% on ``VDD`` and 1.06% on
``VSS`` (route-2) and says little about the grid. The specification asks for
feed points spaced like the NPU top's bumps. With no bump map yet, we assume
for each net a square grid of bumps 100 um apart, centred on the die for
``VDD`` and offset by half a pitch in both directions for ``VSS``. On the
231.12 x 154.98 um die that gives three ``VDD`` bumps in a row at
y = 77.49 um (x = 15.56, 115.56 and 215.56 um) and four ``VSS`` bumps at
x = 65.56 and 165.56 um, y = 27.49 and 127.49 um.

Macro power
-----------

In the workload run every 256x64 macro draws 3.09 to 3.12 mW and every
128x64 macro 6.08 mW from its Liberty view, above the specification's
estimates of 3 mW and 2 mW. ``power.macro_mw`` therefore adds nothing (the
command also refuses an entry of zero). Total power was 102.0 mW at TT, of
which 58.5 mW in the macros.

One point a bump
----------------

``signoff run --only power,ir`` on route-4 (the layout of commit
``db338e3``, straps of 1.6 um every 12.288 um on M8 and M9), with one feed
point a bump on the nearest strap of its net::

  FAIL  ir  0 of 2 items passed
    fail drop/VDD: 9.2681 % (at most 3), 64.9 mV at g_accumulator[1].u_accumulator.u_bank.u_macro (175.12, 104.496)
    fail drop/VSS: 7.4569 % (at most 3), 52.2 mV at g_accumulator[3].u_accumulator.u_bank.u_macro (175.12, 68.352)

Even cells next to a ``VDD`` bump were 17 mV down, so most of the drop is
in M8 and M9 themselves. Both are 0.4 ohm a square, and each net covered
only 13% of them, which makes a mesh of about 3 ohm a square between bumps
50 to 90 um apart. A single point also crowds a bump's whole current into
one strap.

Diagnosis and fix
-----------------

To judge grids without a whole power run each time, the command's own
solver script from that run was rerun by hand on other layouts, with the
same instance power and other feed points (scratch runs, not part of the
project). It reproduced the figures above exactly.

======================================= ========= ========= =========
M8 and M9 straps (each net's cover)     feed      VDD       VSS
======================================= ========= ========= =========
1.6 um every 12.288 um (13%)            point     9.27%     7.46%
1.6 um every 12.288 um (13%)            20 um pad 6.37%     3.87%
2.0 um, 1.0 um apart, every 6 um (33%)  point     5.28%     3.95%
2.0 um, 1.0 um apart, every 6 um (33%)  20 um pad 3.08%     1.94%
2.0 um, 0.5 um apart, every 5 um (40%)  20 um pad 2.75%     1.80%
0.48 um, 0.08 um apart, every 1.12 um   point     7.27%     5.67%
(43%)
0.48 um, 0.08 um apart, every 1.12 um   20 um pad 2.74%     1.83%
(43%)
same, points 2 um apart under the pad   20 um pad 2.78%     1.86%
same, fed over every M9 strap           all       1.07%     0.96%
======================================= ========= ========= =========

The LEF allows M8 and M9 straps up to 2 um wide, but at 1 um and wider they
need 1 um of spacing over a long parallel run, so 2 um straps cover at most
33% of the layer for each net. The 2 um straps at 0.5 um spacing (the 40%
row) broke that rule: the router reported 151 M8 and M9 spacing markers
between ``VDD`` and ``VSS``. Straps narrower than 0.5 um need only 0.04 um,
so pairs of 0.48 um straps 0.08 um apart every 1.12 um cover 43% and are
clean.

A bump is not a point: its pad lands on every strap under it. We assume a
20 um square pad, and the analysis now feeds each strap of the bump's net
under the pad at points 2 um apart (``scripts/ir_sources.py`` writes them
into ``signoff/dwb.toml``). The table shows how much the pad matters, so the
assumed pad and the bump grid are stated in the specification and need the
NPU top's bump map to confirm them.

The worst drop sits between the ``VDD`` bumps at x = 115 and 215 um, over
the accumulator banks near (175, 104) um. About 1.1% of the 2.78% is below
M9 (the last row of the table), the rest is spreading in M8 and M9.

Figures of the sign-off run itself on the new grid (route-5) are in
`second_signoff.rst`_.

.. _second_signoff.rst: second_signoff.rst

Not done
--------

The bump grid's phase against the block is an assumption. Another phase
would put other numbers of bumps on the block. Current density is not
judged: ASAP7's LEF gives no limits.

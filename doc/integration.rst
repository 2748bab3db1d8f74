===========================
Leven-DWB integration notes
===========================

The NPU top places ``dwb`` four times, once beside each core's scratchpad.
Every instance is the same hard macro with its own clocks, resets, APB
port and interrupt, and no signal runs between instances. The design is
specified in Leven-DWB specification and its ports and registers in
Leven-DWB interface.


Placement and pins
==================

The outline is a rectangle of 231.12 x 154.98 um (core 228.96 x 152.82 um),
about 3:2 with its long side west to east. It was sized for 63% starting
utilization from the first synthesis, is fixed from RTL freeze on, and the
LEF carries it.

+--------+----------------------------------------+-------+-------------+
| edge   | ports                                  | pins  | layers      |
+========+========================================+=======+=============+
| west   | ``s_axis_*``, from the scratchpad      | 259   | M4, M6      |
+--------+----------------------------------------+-------+-------------+
| east   | ``m_axis_*``                           | 260   | M4, M6      |
+--------+----------------------------------------+-------+-------------+
| south  | clocks, resets, APB, ``irq``, scan     | 120   | M5          |
+--------+----------------------------------------+-------+-------------+
| north  | none                                   | 0     |             |
+--------+----------------------------------------+-------+-------------+

The west budget assumes that the scratchpad is adjacent to the west edge.
An instance may be placed in orientation N or FS. Mirroring about the
vertical axis would put the input pins away from the scratchpad, and a
90-degree turn would cross the block's M7 tracks with the top's.


Routing over the block
======================

The block routes its signals on M1 to M7 and uses M8 and M9 for power only.
A third of the M7 tracks, which run north to south, are left to the top in
evenly spaced bands: 64 of every 192 tracks, 19 bands and 1,195 of the
3,611 tracks across the block. In the LEF, M1 to M6, M8 and M9 are
obstructed over the whole block and M7 everywhere except those bands. Each
opening reaches 1.5 track pitches past the outer reserved tracks of its
band, so that a router keeps its spacing to the obstruction on the tracks
next to the opening and can use all 64 reserved tracks. The block's own M7
wires never lie in an opening, which the view build checks. M8 and M9 over
the block hold the block's own supply straps.


Power
=====

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``, over the
whole outline. The top connects to them from above. The static IR-drop limit
of 3% per rail is taken whole by the block, measured with the supply fed
only at points spaced like the top's bumps (the assumed pitch is given in
Leven-DWB specification, section Power grid). Because the block takes the
whole limit, any drop in the top's own grid between a bump and these points
comes on top of it, and the top's power plan must account for that. The
macro power in that analysis is at least 3 mW for each of the eleven 256x64
macros and 2 mW for each of the four 128x64 macros, figures that are
estimates on abstract models.


Clocks and resets
=================

+-------------+------------------------------------------+------------------+
| port        | func                                     | shift            |
+=============+==========================================+==================+
| ``clk``     | 909 ps (1.1 GHz at SS, 0.63 V, 100 C)    | 10 ns            |
+-------------+------------------------------------------+------------------+
| ``pclk``    | 10 ns, asynchronous to ``clk``           | 10 ns            |
+-------------+------------------------------------------+------------------+

The block expects each clock at its pin without division. All APB traffic
and ``irq`` are on ``pclk``, and the block does its own crossing to ``clk``,
so the top needs no relation between the two clocks. The top's SDC can
treat them as asynchronous.

``rst_n`` and ``presetn`` are asynchronous and active low, and each is
synchronized inside the block on assertion and release. Each may be used
alone. Their minimum low times, with both clocks running, are given in
Leven-DWB specification, section Resets. In ``test_mode`` the synchronizers
are bypassed and the pins reset the block directly.


Port budgets
============

Each budget is the part of a cycle that the top may use outside the block,
for inputs and outputs alike. The minimum external delay is 0 on every port.

+--------------------------------+------------+----------+----------------+
| ports                          | clock      | mode     | external delay |
+================================+============+==========+================+
| ``s_axis_*`` (west)            | ``clk``    | func     | 410 ps         |
+--------------------------------+------------+----------+----------------+
| ``m_axis_*`` (east)            | ``clk``    | func     | 360 ps         |
+--------------------------------+------------+----------+----------------+
| ``apb_*``, ``irq`` (south)     | ``pclk``   | func     | 4 ns           |
+--------------------------------+------------+----------+----------------+
| ``scan_in``, ``scan_out``      | both       | shift    | 4 ns           |
+--------------------------------+------------+----------+----------------+

The block's Liberty models give the rest of each path. They are written
from the routed parasitics with no derate and with no driving cell on the
ports, so the top applies its own 5% on-chip-variation derate to the
block's arcs, as it does to its own cells, and its own drivers. With that
derate the SS and FF models came within 1 ps of the routed block's own
timing on all 295 timed outputs. The block's SRAM timing rests on
typical-only macro views with a 10% derate and is an estimate.


Test
====

The block has full scan with 16 chains, on ``scan_in[15:0]`` and
``scan_out[15:0]``. One chain holds the APB domain and fifteen the core
domain, and no chain crosses a clock domain. ``test_mode`` is static, 1 in
scan modes and 0 in functional mode. ``scan_en`` is 1 during shift, which
runs at 10 ns on both clocks. ``scan_out`` is 0 whenever ``test_mode`` is 0.
The chain lengths and the chain of the APB domain come with the netlist.


Hand-off
========

+-----------------+---------------------------------------------------------+
| view            | contents                                                |
+=================+=========================================================+
| GDS             | the routed block                                        |
+-----------------+---------------------------------------------------------+
| LEF             | outline, pins, M1 to M7 obstructions with the open M7   |
|                 | bands, M9 supply pins                                   |
+-----------------+---------------------------------------------------------+
| Liberty         | timing models at SS, TT and FF                          |
+-----------------+---------------------------------------------------------+
| netlist         | the routed gate-level netlist with scan chains          |
+-----------------+---------------------------------------------------------+
| SPEF            | the block's extracted parasitics                        |
+-----------------+---------------------------------------------------------+
| SDC             | the block's constraints in ``func`` (as written from    |
|                 | the routed design) and ``shift`` mode                   |
+-----------------+---------------------------------------------------------+

The hand-off is built from a signed-off run. Where sign-off has not passed,
the README of the block's repository lists what missed and by how much.

===========================
Leven-DWB integration notes
===========================

The NPU top places ``dwb`` four times, once beside each core's scratchpad.
Every instance is the same hard macro with its own clocks, resets, APB port
and interrupt, and no signal runs between instances. The design is specified
in Leven-DWB specification, and its ports and registers in Leven-DWB
interface. Layout figures in these notes are those of route-6 and of the
hand-off views built from it.


Placement and pins
==================

The outline is a rectangle of 231.12 x 154.98 um, about 3:2 with its long
side west to east, and the core lies 1.08 um inside it on each side
(228.96 x 152.82 um). It was sized for 63% starting utilization from the
first synthesis, is fixed from RTL freeze on, and the LEF carries it.

+--------+----------------------------------------------+-------+---------+
| edge   | ports                                        | pins  | layers  |
+========+==============================================+=======+=========+
| west   | ``s_axis_*``, from the scratchpad            | 259   | M4, M6  |
+--------+----------------------------------------------+-------+---------+
| east   | ``m_axis_*``                                 | 260   | M4, M6  |
+--------+----------------------------------------------+-------+---------+
| south  | clocks, resets, APB, ``irq``, test and scan  | 120   | M5      |
+--------+----------------------------------------------+-------+---------+
| north  | none                                         | 0     |         |
+--------+----------------------------------------------+-------+---------+

The west and east pins alternate between M4 and M6 and are spread evenly
over the height of the core in bit order, with bit 0 at the north end,
bit 255 at the south end and the handshake pins in the middle. The south
pins lie between 17.9 and 213.2 um from the west edge, from west to east in
the order APB, ``irq``, ``presetn``, ``pclk``, ``clk``, ``rst_n``,
``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[15]`` and
``scan_out[0]`` to ``scan_out[15]``. The west budget assumes that the
scratchpad is adjacent to the west edge.

Orientation
-----------

The block was built and checked in orientation N, and the instances
should be placed that way. FS is possible with the limits given below. The
other orientations are not.

+--------------------+--------------------------------------------------+-------------+
| orientation        | effect                                           | use         |
+====================+==================================================+=============+
| N                  | As built. All pins and reserved M7 tracks can    | yes         |
|                    | lie on tracks of the top (see the origin grid    |             |
|                    | below).                                          |             |
+--------------------+--------------------------------------------------+-------------+
| FS (mirrored north | The south pins move to the north edge in the     | with limits |
| to south)          | same west-to-east order. The west and east pins  |             |
|                    | stay on their edges with bit 0 at the south end. |             |
|                    | The M7 bands keep their x positions. The M4 and  |             |
|                    | M6 pins cannot both lie on the top's tracks.     |             |
+--------------------+--------------------------------------------------+-------------+
| FN, S (mirrored    | The input stream moves to the east edge, away    | no          |
| east to west,      | from the scratchpad that its budget assumes, and |             |
| turned 180         | the M7 bands move to mirrored x positions.       |             |
| degrees)           |                                                  |             |
+--------------------+--------------------------------------------------+-------------+
| E, W, FE, FW       | The M7 bands would run west to east across the   | no          |
| (turned 90         | top's M7 tracks, and the pins would lie across   |             |
| degrees)           | the direction of their layers.                   |             |
+--------------------+--------------------------------------------------+-------------+

In N the origin of an instance must sit on a 0.192 um grid in x and in y,
counted from the origin of the top's tracks. The pins and reserved tracks
lie on tracks that the floorplan lays with the platform's track script, M4
and M5 every 0.048 um from 0.012 um and M6 and M7 every 0.064 um from
0.016 um (the technology LEF's pitches), and 0.192 um is the least common
multiple of the two pitches. On that grid the M4 and M6 pins meet the top's
tracks in y, and the M5 pins and M7 bands in x, provided that the top lays
its tracks with the same script. The technology LEF's own OFFSET values
(0.003 um on M4, 0 on M5, none on M6 and M7) differ from the script's, and
a top with other offsets must work out its grid again.

In FS a pin at height y of the block lands at ``Y + 154.98 - y`` in the
top, where Y is the height of the instance's origin. The M4 pins then meet
the top's M4 tracks only for Y at 0.036 um modulo 0.048 um, and the M6 pins
meet the M6 tracks only for Y at 0.060 um modulo 0.064 um, which no Y
satisfies at once. The nearest choices leave one of the two layers 8 nm off
its tracks. With Y at 0.132 or 0.180 um modulo 0.192 um the M4 pins are on
track and the M6 pins 8 nm off, and with Y at 0.124 or 0.188 um it is the
other way round. The x grid is that of N.


Routing over the block
======================

The block routes its signals up to M7 and uses M8 and M9 for power only. A
third of the M7 tracks, which run north to south, are left to the top in
evenly spaced bands, 64 tracks in every 192 (12.288 um), midway between the
block's M7 supply straps. That makes 19 bands and 1,195 of the 3,611 tracks
across the block, and the last band, cut by the east edge, holds 43 tracks.
The block's M7 tracks lie at x = 0.016 + 0.064 n um. The table lists the
bands in um from the block's origin, as the band list of the views gives them.

+------+-----------+-----------+-------------+------------+--------+
| band | west edge | east edge | first track | last track | tracks |
+======+===========+===========+=============+============+========+
| 0    | 7.168     | 11.264    | 7.184       | 11.216     | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 1    | 19.456    | 23.552    | 19.472      | 23.504     | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 2    | 31.744    | 35.840    | 31.760      | 35.792     | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 3    | 44.032    | 48.128    | 44.048      | 48.080     | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 4    | 56.320    | 60.416    | 56.336      | 60.368     | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 5    | 68.608    | 72.704    | 68.624      | 72.656     | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 6    | 80.896    | 84.992    | 80.912      | 84.944     | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 7    | 93.184    | 97.280    | 93.200      | 97.232     | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 8    | 105.472   | 109.568   | 105.488     | 109.520    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 9    | 117.760   | 121.856   | 117.776     | 121.808    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 10   | 130.048   | 134.144   | 130.064     | 134.096    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 11   | 142.336   | 146.432   | 142.352     | 146.384    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 12   | 154.624   | 158.720   | 154.640     | 158.672    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 13   | 166.912   | 171.008   | 166.928     | 170.960    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 14   | 179.200   | 183.296   | 179.216     | 183.248    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 15   | 191.488   | 195.584   | 191.504     | 195.536    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 16   | 203.776   | 207.872   | 203.792     | 207.824    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 17   | 216.064   | 220.160   | 216.080     | 220.112    | 64     |
+------+-----------+-----------+-------------+------------+--------+
| 18   | 228.352   | 231.120   | 228.368     | 231.056    | 43     |
+------+-----------+-----------+-------------+------------+--------+

In the LEF, M1 to M6, M8 and M9 are obstructed over the whole block, and M7
everywhere except one opening for each band. Each opening reaches 1.5 track
pitches (0.096 um) beyond the centres of its band's first and last tracks,
so the first runs from 7.088 to 11.312 um, and the last ends at the east
edge. The outer reserved tracks then keep 0.080 um from the obstruction,
more than the 0.072 um that the router holds from wide metal, while the next
track outside comes within 0.016 um of it and stays closed. The top's router
can therefore use all reserved tracks and no others. The block's own M7
wires never lie in an opening, which the view build checks.


Power
=====

The block has one supply domain, ``VDD`` and ``VSS``, with no power
switches. Its supply pins are the M9 straps, which run north to south over
the whole block from 1.071 to 153.909 um in y. Each strap is 0.496 um
wide, the straps of a ``VSS`` and ``VDD`` pair are 0.04 um apart, and a pair
repeats every 1.072 um, so each net covers 46% of M9. The LEF gives 213
``VDD`` and 214 ``VSS`` straps, the first ``VSS`` strap starting at
x = 1.332 um and the first ``VDD`` strap at 1.868 um. M8 carries straps of
the same size running
west to east beneath them, and the grid goes on down through M7, M6 and M5
to the M1 and M2 rails and the macros' M4 supply pins. Because M8 and M9 are
obstructed over the block, the top connects to the M9 straps from above.

Static IR drop is limited to 3% of the supply on each rail, and the block
takes the whole limit. The figure covers the path from the M9 straps under
the top's pads down to every cell and macro supply pin. The bump, the
package and any metal of the top between a bump and the block's straps are
not in it, and whatever they add comes on top of the block's 3% in the
NPU's power plan.

The NPU top's bump map is not known yet, so the analysis assumes one. Each
net has a square grid of bumps 100 um apart, and the ``VSS`` grid is offset
from the ``VDD`` grid by half a pitch in both directions. Each bump lands on
a 20 um square pad over the M9 straps, and the analysis feeds each M9 strap
of the pad's net under the pad at points 2 um apart along it, ten points on
each strap for a pad wholly on the block. The top's connection from a pad
must therefore reach all straps of its net under the pad along the pad's
whole length, or the drop will exceed what the analysis shows. The grid's
phase against the block differs from one instance to the next. Cell power
comes from the workload run's activity, and each macro draws its
Liberty power in that run, which exceeds the specification's estimates of
3 mW for each 256x64 macro and 2 mW for each 128x64 macro. Macro power rests
on abstract models and is an estimate.

The analysis was run at 18 phases of the bump grid against the block, the
quarter pitches in x and y and the two worst phases found by a finer
search. The worst is 2.77% on ``VDD`` at phase (0.25, 0.875), where the
``VDD`` bumps at (40.56, 64.99) and (140.56, 64.99) um from the block's
origin are the only ones on the block, and the pads of the next column and
row miss it by under 1 um.
``VSS`` is worst at the same geometry of its own grid, 2.71%. Every phase
passes, so the block needs no particular place under the bump grid, and the
sign-off configuration feeds it at the worst phase.


Clocks and resets
=================

+----------+--------------+----------------------------------------+--------+
| port     | SDC clock    | func                                   | shift  |
+==========+==============+========================================+========+
| ``clk``  | ``core_clk`` | 909 ps (1.1 GHz at SS, 0.63 V, 100 C)  | 10 ns  |
+----------+--------------+----------------------------------------+--------+
| ``pclk`` | ``apb_clk``  | 10 ns, asynchronous to ``clk``         | 10 ns  |
+----------+--------------+----------------------------------------+--------+

Both clocks enter on the south edge at their own pins and need no relation
to each other. Everything on the streams is on ``clk``, everything on APB
and ``irq`` on ``pclk``, and the block makes its own crossings between them.
When either clock may stop is given in Leven-DWB interface, section Clocks.
The Liberty models give each clock's insertion delay to the block's
registers as clock-tree-path arcs, which the top's tree can balance against.

The block's constraints bound every crossing by one core period (909 ps,
ignoring clock latency) and do not declare the clocks asynchronous, since a
clock group would leave the crossing wires unbounded. With the Liberty
models the crossings stay inside the block and the top may treat the clocks
as asynchronous. When the block is timed flat from its netlist, an
asynchronous clock group at the top would override these bounds, so a flat
run must keep the bounds of the hand-off SDC instead.

``rst_n`` (core) and ``presetn`` (APB) are active low and may change at any
time. Each feeds a two-flop synchronizer that drives its domain's
synchronous reset, so both assertion and release are synchronized and no
flop of the block resets asynchronously. Each reset may be used alone, and
SRAM contents survive either. In ``test_mode`` the synchronizers are
bypassed and each pin resets its domain directly. The minimum lengths below
come from the command crossing, which is the only handshake that a reset of
one domain must leave clean.

+-------------+--------------------------------------------------------------+
| reset       | minimum low time, both clocks running                        |
+=============+==============================================================+
| ``rst_n``   | at least 4 ``pclk`` + 4 ``clk`` periods and at least 5       |
|             | ``pclk`` periods (50 ns at 100 MHz and 1.1 GHz)              |
+-------------+--------------------------------------------------------------+
| ``presetn`` | at least 1 ``pclk`` + 4 ``clk`` periods and at least 3       |
|             | ``pclk`` periods (30 ns at 100 MHz and 1.1 GHz)              |
+-------------+--------------------------------------------------------------+
| both        | each its own minimum, asserted together at power-up,         |
|             | released in either order                                     |
+-------------+--------------------------------------------------------------+

At power-up both resets are asserted together with both clocks running,
each is held for its minimum, and they are released in either order. The
core keeps working for up to three ``clk`` edges after ``rst_n`` falls and
leaves reset 2 to 3 ``clk`` cycles after it rises. The APB side sees the
core out of reset up to three ``pclk`` cycles later, and until then a
doorbell is refused with ``ERROR`` bit 2, so software waits for
``STATUS.core_ready`` before its first doorbell. The APB domain leaves
reset at the second ``pclk`` edge after ``presetn`` rises and decides its
first transfer at the third, so an access started before then is decided
there and completes with wait states. What each reset does at the ports is
given in Leven-DWB interface, section Resets.


Port timing
===========

Each budget is the time that the top may use outside the block, for inputs
and outputs alike, counted from the mean arrival of the clock at the
registers inside rather than from the clock pin. In the hand-off SDC this
reference is a register clock pin at that mean (``-reference_pin``). The
minimum external delay is 0 on every port.

+--------------------------+----------+--------------------------------+--------------+
| ports                    | clock    | func                           | shift        |
+==========================+==========+================================+==============+
| ``s_axis_*`` (west)      | ``clk``  | 410 ps                         | 4 ns         |
+--------------------------+----------+--------------------------------+--------------+
| ``m_axis_*`` (east)      | ``clk``  | 360 ps                         | 4 ns         |
+--------------------------+----------+--------------------------------+--------------+
| ``apb_*``, ``irq``       | ``pclk`` | 4 ns                           | 4 ns         |
| (south)                  |          |                                |              |
+--------------------------+----------+--------------------------------+--------------+
| ``scan_in[14:0]``,       | ``clk``  | 100 ps on ``scan_in``          | 4 ns         |
| ``scan_out[14:0]``       |          | (nominal), ``scan_out`` held   |              |
|                          |          | at 0                           |              |
+--------------------------+----------+--------------------------------+--------------+
| ``scan_in[15]``,         | ``pclk`` | as above                       | 4 ns         |
| ``scan_out[15]``         |          |                                |              |
+--------------------------+----------+--------------------------------+--------------+
| ``rst_n``, ``presetn``   | async    | 909 ps to the synchronizer, no | 10 ns, no    |
|                          |          | hold check                     | hold check   |
+--------------------------+----------+--------------------------------+--------------+
| ``test_mode``,           | static   | 0                              | 1            |
| ``scan_en``              |          |                                |              |
+--------------------------+----------+--------------------------------+--------------+

At 909 ps this leaves 472 ps inside the block for the west edge and 522 ps
for the east, which for an output include the clock latency to its
launching register. In functional mode ``scan_en`` at 0 makes each chain's
first flop ignore its scan input, so ``scan_in`` has no budget of its own
there and the nominal 100 ps only keeps its pins timed. The block was
signed off with a ``BUFx4_ASAP7_75t_R`` driving each input and 4 fF on
each output, which both mode constraints state.


Timing models
=============

The Liberty models ``dwb_ss``, ``dwb_tt`` and ``dwb_ff`` are written from
the routed block and its extracted parasitics in functional mode, one
corner for each session with only that corner's cell libraries loaded (SS
at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C). The
constraints of these sessions are the functional ones without the port
drivers, so the sessions see ideal edges at the inputs and 4 fF on the
outputs. The model tables are indexed by the input transition (0 to about
190 ps) and the output load (about 0.1 to 92.16 fF, the outputs'
``max_capacitance``), so the top's own drivers and loads are looked up in
them and none is built in. The arcs include the block's clock insertion
delay, and each clock has a minimum pulse width and a minimum period.

The models leave out the following:

- On-chip variation, on the clock-to-output arcs. The model's setup and
  hold arcs carry the block's 5% derate on cells and nets (10% on the
  macros), but its clock-to-output arcs carry none and come out about 5%
  short on late paths and 5% long on early ones. The top applies its own
  derate to those arcs, as it does to its own cells.
- Crosstalk. The arcs carry no crosstalk delay.
- Internal paths. Register-to-register timing inside the block shows only
  as each clock's minimum period, and the crossings between the clocks do
  not show at all. Exceptions given with ``-to`` or ``-through``, which in
  the functional constraints are the crossing bounds, are not carried into
  the models.
- Shift mode. The models hold ``test_mode`` and ``scan_en`` at 0, so
  ``scan_out``, ``test_mode`` and ``scan_en`` have no arcs. Shift is timed
  flat from the netlist, the SPEF and the shift SDC.
- Corners of the macros and of the wires. The macros have one typical
  view, used at each corner, so whatever the SS and FF models take from
  SRAM timing is an estimate. One extraction serves all three corners.
- Power and outline. The models hold no power data, and their ``area`` is
  not the outline's area, which the LEF gives.

Each model is checked against the flat block when the views are built.
For every input its setup and hold to its clock, and for every output its
early and late clock-to-output delay, are taken from the flat block timed
with the hand-off SDC and SPEF at the model's corner, and from the model
looked up at the same input slews and at 4 fF. They may differ by at most
8 ps, the specification's hold uncertainty, both where the model is
optimistic, so a model error that passes is smaller than the hold margin
that the top keeps anyway, and where it is pessimistic (more setup or hold,
a later late output, an earlier early output), which would cost the top
margin. Release 1.1's views keep the 20 ps pessimistic bound that they were
released with. Release 1.3's models differ from the flat block by at most
4.99 ps where pessimistic (the late clock-to-output of ``apb_prdata[6]`` at
SS) and 3.73 ps where optimistic (the setup of ``apb_paddr[4]`` at SS).
Release 1.2's
models are written with each input of a gate timed on its own, as sign-off
times the flat block. The model writer's timer otherwise takes two inputs
of a gate that share a net as switching together, which makes an early
edge through the gate faster. Release 1.2's first SS model asked 21.2 ps
more hold at ``apb_paddr[2]`` and ``apb_paddr[3]`` than the flat block for
that reason, 17.6 ps of it from one AO332x1 on their paths to
``apb_pslverr``. Its models now ask at most 4.0 ps more hold and 3.9 ps
less setup than the flat block at any corner. That remainder comes from
``pclk``. A model starts the clock's latency at an ideal edge on the pin,
so it counts the 2.9 ps of wire from the pin to the first clock buffer and
that buffer's slower input edge (0.8 ps), which the flat block books into
the arrival of the port's driver. The ``clk`` ports agree within 1.2 ps,
and at the slews of the SDC's drivers (about 8 to 41 ps) the tables'
interpolation departs from a finer fit by under 2 ps. The models of
releases 1.0 and 1.1 were written with the writer's default and are kept as
released. Release 1.1's ask 8 to 18 ps more hold at ``apb_paddr`` than its
flat block, and the same AO332x1 lies on those paths, but its share there
was not measured. A hold table scaled by 5% (10 ps) fails the check, and
so does one shifted by 14 ps to the pessimistic side. The models' early
clock-to-output on the APB outputs is about 3 ps later than the flat
block's, so hold at the top is that much optimistic there, against budgets
of 4 ns. Each corner's report (``reports/model_ss.rpt`` and the like) ends
with the worst difference on each side and its bound.


Test
====

The block has full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``. Each chain stays within one clock domain, so no chain
needs a lockup latch and the clocks need no relation in shift. Chain 15
holds the APB domain (the APB registers, the APB half of the command
crossing and the APB reset synchronizer), and the flow balances the core's
flops over chains 0 to 14.

+----------------------------+----------+----------------+
| chains                     | clock    | flops each     |
+============================+==========+================+
| 0, 5, 10                   | ``clk``  | 1,738          |
+----------------------------+----------+----------------+
| 1 to 4, 6 to 9, 11 to 14   | ``clk``  | 1,737          |
+----------------------------+----------+----------------+
| 15                         | ``pclk`` | 194            |
+----------------------------+----------+----------------+
| all 16                     |          | 26,252 in all  |
+----------------------------+----------+----------------+

Shift runs at 10 ns on both clocks. ``test_mode`` is static. It is set to 1
before a scan session and held there, and it is 0 in functional mode. While
it is 1 the resets bypass their synchronizers and reach all registers of
their domain, so ``rst_n`` and ``presetn`` must stay steady through a shift.

``scan_en`` is 1 for the whole of a shift. It selects each scan flop's
scan input, opens all clock gates through its test enable and holds the
SRAM wrappers' enables off, so shifting never writes a macro. The shift
constraints hold ``scan_en`` at 1 and the functional ones at 0, so neither
mode times a change of it, and the top must give it time to settle across
the block before the next edge of either clock. ``scan_out`` is
``test_mode`` AND the chain's output, so it stays 0 in functional mode and
needs no timing exception at the top.

The shift SDC runs both clocks at 10 ns with the functional mode's
uncertainties and derates. It holds ``test_mode`` and ``scan_en`` at 1,
gives the scan ports 4 ns on their chain's clock and the other ports the
tester's 4 ns, bounds the resets by the 10 ns period with no hold check, and
keeps the crossing bounds of the functional mode. The block is timed in the
two modes alone, and a capture cycle (``test_mode`` 1, ``scan_en`` 0) has no
constraints of its own.

The chain file lists each chain's flops in shift order from ``scan_in``,
with the number of inversions from ``scan_in`` to each flop and, on the
chain's last line, up to ``scan_out``. ASAP7's scan flop has only QN, so the
count grows by one at each flop, and inverters between the flops add to
it.


Hand-off
========

``make views`` builds the hand-off views in ``build/dwb/views/`` from the
database of the ECO stage, which is the database that sign-off checks. It
writes each Liberty model in a session of its own, checks the LEF's
openings and pin sides, reads each SDC with the netlist alone in a fresh
timing session, and compares each model with the flat block.

+-------------+----------------------+------------------------------------------------+
| view        | file                 | contents                                       |
+=============+======================+================================================+
| GDS         | ``dwb.gds``          | the routed block with the standard cells'      |
|             |                      | layouts merged in. The SRAM macros are empty   |
|             |                      | cells, because the kit has no layout for them. |
+-------------+----------------------+------------------------------------------------+
| LEF         | ``dwb.lef``          | outline, 639 signal pins, ``VDD`` and ``VSS``  |
|             |                      | on M9, obstructions on M1 to M9 and the        |
|             |                      | implant layers, with the M7 openings           |
+-------------+----------------------+------------------------------------------------+
| netlist     | ``dwb.v``            | the routed gate-level netlist with its scan    |
|             |                      | chains                                         |
+-------------+----------------------+------------------------------------------------+
| Liberty     | ``dwb_ss.lib``,      | functional timing models at SS, TT and FF      |
|             | ``dwb_tt.lib``,      |                                                |
|             | ``dwb_ff.lib``       |                                                |
+-------------+----------------------+------------------------------------------------+
| SPEF        | ``dwb.spef``         | the block's extracted parasitics               |
+-------------+----------------------+------------------------------------------------+
| SDC         | ``dwb_func.sdc``,    | the block's constraints in each mode as plain  |
|             | ``dwb_shift.sdc``    | SDC, with the port drivers and loads, the      |
|             |                      | derates and the budgets' reference pins, for   |
|             |                      | timing the block flat                          |
+-------------+----------------------+------------------------------------------------+
| scan chains | ``scan_chains.txt``  | chain, position, flop and inversions           |
+-------------+----------------------+------------------------------------------------+
| M7 bands    | ``m7_bands.txt``     | the M7 track grid and the edges of the         |
|             |                      | reserved bands                                 |
+-------------+----------------------+------------------------------------------------+


Release 1.1
===========

Release 1.1 is a functional ECO on release 1.0's routed database. Ports,
pins, pin order, outline and the placement of every release 1.0 cell are
unchanged, so the LEF's outline, pins and obstructions of release 1.0 still
describe the block, and an instance of either release sits on the same
grid in the same orientations. What changes for the top:

- ``ID`` reads version 0x02 (0x44570204), and the new ``STALLS`` register at
  0x024 counts a finished job's input and output waits (Leven-DWB
  interface, section Job span and stall counts). Software that reads 0x024
  on release 1.0 gets 0.
- The hand-off views are rebuilt from the ECO stage (``build/dwb/views-1.1``)
  and replace release 1.0's at every corner. The Liberty models keep their
  arcs and differ only in their figures.
- Scan chains are longer by the 163 new flops, each stitched into a chain of
  its own clock domain, so the tester's pattern length grows.

+----------------------------+----------+------------------------+
| chains                     | clock    | flops each             |
+============================+==========+========================+
| 0 to 14                    | ``clk``  | 1,737 to 1,758         |
+----------------------------+----------+------------------------+
| 15                         | ``pclk`` | 258                    |
+----------------------------+----------+------------------------+

The file ``scan_chains.txt`` of the views gives each chain's flops in
order with the inversions between ``scan_in`` and each flop.

Spare cells
-----------

Release 1.1 carries 15 islands of spare cells for later metal-only fixes,
on a 5 by 3 grid over the core (Leven-DWB specification, section Release
1.1 by functional ECO). Each island holds two ``SDFHx1`` flops, four
``NAND2x1``, four ``NOR2x1``, four ``INVx1``, one ``AO22x1`` and two
``BUFx2``, named ``spare_C_R_KINDn`` for column C and row R, and two tie-low
cells that hold all their inputs at 0. Their outputs are open. The spare
flops are on no clock tree and no scan chain, so a fix that uses one must
also connect its clock (and, to keep full scan, its scan input and enable).
No standard cell lies farther than about 36 um from a spare cell.

Release 1.2
===========

Release 1.2 is a metal-only ECO on release 1.1's routed database: no cell
is added, removed, moved or resized, fill and tie cells included, and the
change is made on release 1.1's spare cells. Ports, pins, pin order,
outline, placement and every base layer are those of release 1.1. What
changes for the top:

- ``IRQ_STATUS`` bit 2 (long stall) and its enable, ``IRQ_ENABLE`` bit 2,
  which ``irq`` follows as it follows bits 0 and 1; ``ID`` reads version
  0x03 (0x44570304). Software of release 1.1 that writes 0 to the upper
  bits of ``IRQ_ENABLE`` sees no change.
- The masks that change are those of the wiring from M1 to M7 and of the
  vias V1 to V6. V0 and everything below it, V7, M8, V8 and M9 are
  unchanged (``reports/gds_layers.rpt`` of the ECO stage, from a layer-by-
  layer comparison of the two GDS files). M1 changes only by the landing
  pads of new V1 vias.
- The hand-off views are rebuilt from the ECO stage
  (``build/dwb/views-1.2``), one session for each corner.
- The APB chain (chain 15) grows from 258 to 260 flops with the two spare
  flops that hold the new bits. The core chains are unchanged.

+----------------------------+----------+------------------------+
| chains                     | clock    | flops each             |
+============================+==========+========================+
| 0 to 14                    | ``clk``  | 1,737 to 1,773         |
+----------------------------+----------+------------------------+
| 15                         | ``pclk`` | 260                    |
+----------------------------+----------+------------------------+

The spare cells that the change uses and those that are left:

+-----------+-------------------------------------------+--------------------------+
| island    | used                                      | left                     |
+===========+===========================================+==========================+
| 0_0       | flop1, nand1 to 3, nor0 to 3, inv0, inv1, | flop0, nand0, inv2, buf0 |
|           | inv3, mux0, buf1                          |                          |
+-----------+-------------------------------------------+--------------------------+
| 1_0       | flop1, nand0 to 3, nor0 to 3, inv0, inv1, | flop0, inv2, inv3, buf1  |
|           | mux0, buf0                                |                          |
+-----------+-------------------------------------------+--------------------------+
| 0_1       | nand0, nand2, inv2, mux0                  | 13 cells                 |
+-----------+-------------------------------------------+--------------------------+
| 1_1       | inv0                                      | 16 cells                 |
+-----------+-------------------------------------------+--------------------------+
| the other | none                                      | 17 cells each            |
| eleven    |                                           |                          |
+-----------+-------------------------------------------+--------------------------+

``spare_1_0_flop1`` holds ``IRQ_STATUS`` bit 2 and ``spare_0_0_flop1``
holds ``IRQ_ENABLE`` bit 2. The islands at the APB corner are nearly used
up, and the change does not meet the constraints' 200 ps slew limit at SS
on nets between islands (Leven-DWB specification, section Release 1.2 by
metal-only ECO). A later fix near the APB registers will find four cells
in each of islands 0_0 and 1_0.

Release 1.2's Liberty models are the first written with each gate input
timed on its own (section Timing models). The first build of its views,
written with the writer's default, asked 21.2 ps more hold than the flat
block at SS at ``apb_paddr[2]`` rising and ``apb_paddr[3]`` falling, over
the 20 ps bound that the model check then allowed. Both edges reach
``apb_pslverr`` with a falling D through ``_125968_``, an AO332x1 whose
A2 and A3 pins share one net. Timed as switching together, the two inputs
made the early fall through the gate 17.1 ps faster, and the next gate's
faster input edge added 0.6 ps. The rest, 3.7 ps, is the ``pclk`` pin's wire and first
buffer. With the inputs timed one by one, the worst hold difference is
3.7 ps at SS, 3.9 ps at TT and 4.0 ps at FF, and every one of the 2,472
figures at each corner passes (views of the release run of ``25dd615``,
``runs/release_1_2.rst``).

Release 1.3
===========

Release 1.3 makes release 1.2's change again on release 1.1's routed
database, with new cells in place of spare cells, so that the long-stall
interrupt reaches a layout that meets every limit. It does not build on
release 1.2's layout. Ports, pins, pin order and outline are those of
release 1.1, and every cell of release 1.1 keeps its place and size, apart
from 11 gates of the old read-data cones that no longer drive anything.
What changes for the top:

- ``IRQ_STATUS`` bit 2 (long stall) and ``IRQ_ENABLE`` bit 2 behave as in
  release 1.2, and ``ID`` reads version 0x04 (0x44570404), so software can
  tell the two layouts apart. Versions 0x03 and 0x04 have bit 2.
- Every base layer changes where the new cells stand, and the wiring from
  M1 to M7 where the changed nets run. V7, M8, V8 and M9 are unchanged
  (``reports/gds_layers.rpt`` of the ECO stage).
- The hand-off views are rebuilt from the ECO stage
  (``build/dwb/views-1.3``), one session for each corner.
- The APB chain (chain 15) grows from 258 to 260 flops with the two new
  flops. The core chains are those of release 1.1.

+----------------------------+----------+------------------------+
| chains                     | clock    | flops each             |
+============================+==========+========================+
| 0 to 14                    | ``clk``  | 1,737 to 1,773         |
+----------------------------+----------+------------------------+
| 15                         | ``pclk`` | 260                    |
+----------------------------+----------+------------------------+

Spare cells
-----------

Release 1.3 uses no spare cell, so release 1.1's 15 islands keep all 285
of theirs (17 cells each, ``spare_C_R_KINDn``), and a new island,
``spare_apb``, serves the APB registers. It holds four ``SDFHx1`` flops,
twelve ``NAND2x1``, twelve ``NOR2x1``, eight ``INVx1``, four ``AO22x1``,
two ``BUFx2`` and two ``BUFx4``, named ``spare_apb_KINDn`` (the buffers are
``buf0`` and ``buf1`` of drive 2, ``buf2`` and ``buf3`` of drive 4), with
six tie-low cells that hold every input at 0, each with at most 16 loads.
As in the other islands, the outputs are open and the flops are on no clock
tree and no scan chain. Its logic cells lie between the APB registers and
the stall bits of the report register. No row gap in the APB corner is as
wide as a scan flop under the held wiring, so its flops stand 14 to 38 um
from its middle (Leven-DWB specification, section Release 1.3 by
base-layer ECO). A paper check of release 1.2's change against it is in
``runs/eco_1_3.rst``.

Release 1.3 is signed off (release run of ``167f568``,
``runs/release_1_3b.rst``). Its clock slew at TT is 58.7 ps, under the
60 ps limit, and its worst data slew at SS is 196.3 ps, on the existing
loads of the APB reset's bypass net.

What is signed off and what rests on estimates
==============================================

The hand-off views come from the routed ECO database, which the project's
sign-off run checks in full. It covers timing in both modes at SS and FF
with extracted parasitics and 5% OCV, the port budgets and the skew at the
port registers, the electrical limits, routing, the power grid and static
IR drop, DRC, LVS, equivalence and gate-level simulation. The project's own
checks (scan shift through all chains, reset from an unknown state, the
layout targets and the LEF check) run on the same build. The README of the
repository gives the current verdict and its figures (sections Targets and
results, and What is closed and what is open), and where sign-off has not
passed it lists what missed and by how much.

Some of this rests on estimates:

- The SRAM macros are abstract. Their Liberty views are typical only, so
  SRAM timing carries a 10% derate at all corners and is an estimate, their
  power comes from the same views, and the GDS holds them as empty cells.
- The bump map is assumed, so the IR-drop figure holds only where the NPU
  top's bumps and their connection to the M9 straps are at least as good as
  the ones described under Power.
- DRC runs on the windows of the die that the sign-off command draws, not
  on the whole die.

The release 1.1 ECO (eco-1.1)
=============================

The ``eco-1.1`` stage adds the ``STALLS`` register to release 1.0's routed
database (the ECO stage of route-6, built from the frozen RTL and scripts of
``f0b45a9``). Its inputs are ``eco/rtl.patch``, synthesized with release
1.0's script, and the patch that ``scripts/eco_cones.py`` writes from the
two synthesized netlists. The figures below are from the stage's reports (flow timing) and from
sign-off's frozen check in the release run.

Finding the change
------------------

A first comparison of the two netlists by the structure of each register's
cone marked 12,486 register inputs as changed, nearly half the design,
because synthesis had restructured lanes, line buffer and output FIFO that
the patch does not touch. The script now simulates both netlists on 65,536
random patterns from the same register and port values, and marks an input
as changed when a new register feeds it or when its values differ. That
left the 32 ``apb_prdata`` registers (the read multiplexer gains 0x024 and
``ID`` changes) and the 163 new flops, with 445 gates in their cones. The
sign-off equivalence check of the final netlist against the patched RTL
stands behind the simulation.

::

  endpoints changed 32, new 326
  new flops 163
  cone cells 445

Clocks
------

The first version put each group of new flops on a copy of the nearest
leaf buffer, driven from the same net. On the gated clock of the status
payload that buffer hangs directly on the clock gate, so its copy doubled
the gate's load. The gate's delay rose to 129 ps, the payload flops'
latency from 355 to 473 ps at SS, and hold on their inputs failed by up to
49 ps::

  u_cmd_cdc.u_core.status_jobs[1]$_DFF_P_/SI   -49.1 (VIOLATED)
  u_cmd_cdc.u_core.status_jobs[1]$_DFF_P_/D    -27.8 (VIOLATED)

Copying the clock gate as well cured the timing, but the project's own
equivalence check then ended without an answer after 762 s: the copied
gates had no partner in the RTL and no relation between the registers was
found (``Verdict: INCONCLUSIVE (exit 2)``). Sign-off's own equivalence check
had passed on that netlist. A group whose nearest leaf hangs on a clock
gate now joins that leaf, which is driven by a ``BUFx16f``, and only leaf
buffers of ungated nets are copied. The 163 flops are in 15 groups, 10 on
copied buffers and 5 on the leaves of clock gates, and the equivalence
check passes in 32 s.

A whole sign-off run of that first netlist also failed parasitics, power
and IR drop: the new flops had been created with bare brackets in their
names, which a DEF reader takes for a bit index, so 463 nets lost pins.
They are now named as the netlist reader stores them.

The first release run (``b955574``) then failed the electrical check, which
the stage's own ``electrical_ss.rpt`` had shown and nothing had read::

  fail slew/func/SS: 104 pins over; worst u_cmd_cdc.u_apb.report_stalls[28]$_DFF_P_/SE 0.2706 ns (at most 0.2)
  fail fanout/func/SS: 1 pins over; worst clkbuf_0__027214_/Y 57 (at most 32)

Each new flop's scan enable had joined its chain neighbour's enable net,
and the payload gate's leaf had taken 32 new sinks. The repair after the
first route now starts with ``repair_design``, and a group joins a gate's
leaf only within the fanout limit of 32, taking a copy of the smallest tree
buffer (``BUFx4``) on the gate's output otherwise. That buffer loads the
payload gate a little, and hold at FF on a scan link between two of its
existing flops, which the repair may not touch, fell from +8.6 to +4.3 ps
in the flow's timing. Setup is repaired with twice the flow's margin and
hold with its margin, since the repaired nets are timed on estimates until
they are routed again: without that the counter's carry chain came out
4.9 ps short once routed.

Result
------

The repair of the new logic after the first route fixed setup on the
stall counters (the carry chain of ``output_wait`` missed by 218 ps with
the synthesized sizes) and hold on the copied ``apb_paddr`` cones, which
had lost release 1.0's hold buffers.

+-----------------------------+-----------+--------------+-------------+
| flow timing (extracted)     | release   | eco-1.1,     | eco-1.1,    |
|                             | 1.0       | first route  | final       |
+=============================+===========+==============+=============+
| setup, worst (ps)           | +14.8     | -218.5       | +14.8       |
+-----------------------------+-----------+--------------+-------------+
| hold, worst (ps)            | +8.9      | -29.2        | +9.0        |
+-----------------------------+-----------+--------------+-------------+

+------------------------------+---------+---------------------------------------------+
| figure                       | eco-1.1 | of which                                    |
+==============================+=========+=============================================+
| cells added                  | 956     | 608 of the patch, 285 spare, 11 copied      |
|                              |         | clock buffers, 52 repair buffers            |
+------------------------------+---------+---------------------------------------------+
| start cells removed          | 85      | gates of the old read-data cones            |
+------------------------------+---------+---------------------------------------------+
| start cells moved, resized   | 0, 0    |                                             |
+------------------------------+---------+---------------------------------------------+
| nets rerouted                | 1,446   | sign-off's count; the stage routed 910 and  |
|                              |         | then 161 after repair                       |
+------------------------------+---------+---------------------------------------------+
| spare cells                  | 285     | 15 islands, farthest standard cell 35.9 um  |
+------------------------------+---------+---------------------------------------------+
| scan chains                  | 16      | core chains 1,737 to 1,773 flops, APB chain |
|                              |         | 258                                         |
+------------------------------+---------+---------------------------------------------+

The worst paths into the new and changed registers at SS and FF, from
``reports/new_logic_ss.rpt`` and ``new_logic_ff.rpt``::

  setup SS  u_stall_count.output_wait[4]/D        21.1
  hold  FF  u_cmd_cdc.u_core.status_stalls[21]/D  26.4

The detailed router left no marker after either route. The views built
from the stage failed their model check at first: the SS and FF models ask
8 to 18 ps more hold at ``apb_paddr`` than the flat block, where the copied
read cones carry their hold buffers. A pessimistic model costs the top
margin and never hides a miss, so the check now allows 20 ps in that
direction and keeps 8 ps where the model is optimistic, and its self-test
scales a hold table down by 5%. This is listed in the README.

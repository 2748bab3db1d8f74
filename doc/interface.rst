===================
Leven-DWB interface
===================

The block is driven through three interfaces. Software writes a job
descriptor over APB and rings a doorbell, the scratchpad streams the job's
input on a 256-bit AXI4-Stream on the west edge, and results and drained
weight gradients leave on a 256-bit AXI4-Stream on the east edge. The design
behind the ports is specified in Leven-DWB specification.


Ports
=====

+------------------------+-----+-------+-------+----------+--------------------------------+
| port                   | dir | width | edge  | clock    | function                       |
+========================+=====+=======+=======+==========+================================+
| ``clk``                | in  | 1     | south |          | core clock                     |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``rst_n``              | in  | 1     | south | async    | core reset, active low         |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``pclk``               | in  | 1     | south |          | APB clock                      |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``presetn``            | in  | 1     | south | async    | APB reset, active low          |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``s_axis_tdata``       | in  | 256   | west  | clk      | one pixel, channel c in bits   |
|                        |     |       |       |          | 16c+15:16c                     |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``s_axis_tvalid``      | in  | 1     | west  | clk      |                                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``s_axis_tready``      | out | 1     | west  | clk      |                                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``s_axis_tlast``       | in  | 1     | west  | clk      | last beat of a job's input     |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``m_axis_tdata``       | out | 256   | east  | clk      | eight FP32, value j in bits    |
|                        |     |       |       |          | 32j+31:32j                     |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``m_axis_tvalid``      | out | 1     | east  | clk      |                                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``m_axis_tready``      | in  | 1     | east  | clk      |                                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``m_axis_tlast``       | out | 1     | east  | clk      | last beat of a job's output    |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``m_axis_tuser``       | out | 1     | east  | clk      | 1 on drain beats, 0 on dX      |
|                        |     |       |       |          | results                        |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``apb_paddr``          | in  | 12    | south | pclk     | byte address                   |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``apb_psel``,          | in  | 1     | south | pclk     | APB3                           |
| ``apb_penable``,       |     |       |       |          |                                |
| ``apb_pwrite``         |     |       |       |          |                                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``apb_pwdata``         | in  | 32    | south | pclk     |                                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``apb_prdata``         | out | 32    | south | pclk     |                                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``apb_pready``,        | out | 1     | south | pclk     |                                |
| ``apb_pslverr``        |     |       |       |          |                                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``irq``                | out | 1     | south | pclk     | level, active high             |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``test_mode``          | in  | 1     | south | static   | 1 in scan modes                |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``scan_en``            | in  | 1     | south | both     | 1 in shift                     |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``scan_in``            | in  | 16    | south | both     | chain inputs                   |
+------------------------+-----+-------+-------+----------+--------------------------------+
| ``scan_out``           | out | 16    | south | both     | chain outputs, 0 when          |
|                        |     |       |       |          | ``test_mode`` is 0             |
+------------------------+-----+-------+-------+----------+--------------------------------+

Both streams follow AXI4-Stream. A beat transfers on a rising ``clk`` edge
with ``tvalid`` and ``tready`` both high. Once ``m_axis_tvalid`` is high,
the beat's data, ``tlast`` and ``tuser`` hold until it transfers. APB
follows APB3 without ``pprot`` and ``pstrb``, and every write is a full
32-bit word. Between reads ``apb_prdata`` keeps the last word read, through
idle cycles and writes, and it is 0 after an APB reset. Port budgets are given in Leven-DWB specification, section
Clocks and modes.


Clocks
======

``clk`` runs at up to 1.1 GHz and ``pclk`` at up to 100 MHz, asynchronous to
each other. Both must run while either reset is asserted, a job is queued,
a done job is not yet counted in ``JOBS_DONE``, or a doorbell is in
progress. At other times either clock may stop, and every register access
except a ``DOORBELL`` write completes with ``clk`` stopped. Everything on the
streams is on ``clk`` and everything on APB and ``irq`` on ``pclk``.


Registers
=========

Registers are 32 bits wide at byte addresses. An unlisted address, an
unaligned one included, reads 0, a write to it is ignored, and neither gives
an error. Every access completes with no wait state, except a DOORBELL write
and an access whose setup phase starts before the APB domain has left reset
(see Resets). A read returns each register as it was at the ``pclk`` edge at
which the transfer is decided, normally the edge that ends its setup phase,
and a change at that edge is not seen. A write to any register but
``DOORBELL`` takes effect at the edge that completes it, the end of its
access phase. A hardware event that sets a W1C bit at that edge leaves the
bit set, while a write of 1 clears a bit set at an earlier edge of the
transfer.
``apb_pslverr`` is 0 except on a refused doorbell.

+--------+-----------------+--------+--------------+--------------------------------+
| offset | name            | access | reset        | contents                       |
+========+=================+========+==============+================================+
| 0x000  | ``ID``          | RO     | 0x44570404   | 31:16 0x4457, 15:8 version     |
|        |                 |        |              | 0x04, 7:0 ``LANES``; versions  |
|        |                 |        |              | 0x03 and 0x04 have bit 2 of    |
|        |                 |        |              | ``IRQ_ENABLE``/``IRQ_STATUS``  |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x004  | ``JOB``         | RW     | 0x00000000   | descriptor (below), all 32     |
|        |                 |        |              | bits read back as written      |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x008  | ``DOORBELL``    | WO     | reads 0      | any write submits ``JOB``      |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x00C  | ``STATUS``      | RO     | live         | 0 core_ready, 2:1 free queue   |
|        |                 |        |              | entries (0 to 2), 3 busy (free |
|        |                 |        |              | below 2), 4 error (``ERROR``   |
|        |                 |        |              | not 0). Bits 3:1 have no       |
|        |                 |        |              | meaning while core_ready is 0. |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x010  | ``ERROR``       | W1C    | 0x00000000   | 0 tlast mismatch, 1 doorbell   |
|        |                 |        |              | refused (queue full), 2        |
|        |                 |        |              | doorbell refused (core in      |
|        |                 |        |              | reset), 3 doorbell refused     |
|        |                 |        |              | (invalid descriptor)           |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x014  | ``IRQ_ENABLE``  | RW     | 0x00000000   | 0 job done, 1 error, 2 long    |
|        |                 |        |              | stall                          |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x018  | ``IRQ_STATUS``  | W1C    | 0x00000000   | 0 a job completed, 1 an        |
|        |                 |        |              | ``ERROR`` bit was set, 2 long  |
|        |                 |        |              | stall: a ``STALLS`` field of   |
|        |                 |        |              | 4,096 or more was loaded       |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x01C  | ``JOBS_DONE``   | RO     | 0x00000000   | jobs completed since the APB   |
|        |                 |        |              | reset, wraps at 2^32           |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x020  | ``LAST_CYCLES`` | RO     | 0x00000000   | length of the last completed   |
|        |                 |        |              | job's span in ``clk`` cycles,  |
|        |                 |        |              | 20 bits, saturating            |
+--------+-----------------+--------+--------------+--------------------------------+
| 0x024  | ``STALLS``      | RO     | 0x00000000   | 15:0 input wait, 31:16 output  |
|        |                 |        |              | wait, each in ``clk`` cycles   |
|        |                 |        |              | of that span, saturating at    |
|        |                 |        |              | 0xFFFF                         |
+--------+-----------------+--------+--------------+--------------------------------+

``ID`` reads 0x44570402 in a build with two lanes. Release 1.2 reads
version 0x03 and has the same registers as release 1.3. Release 1.1 reads
version 0x02 and has no bit 2 in ``IRQ_ENABLE`` and ``IRQ_STATUS``. Release
1.0 reads version 0x01 and has no ``STALLS`` either, so its address 0x024
reads 0. Unlisted bits of the
other registers read 0. ``STATUS`` follows the core through
synchronizers and lags it by a few ``pclk`` cycles. With the core out of
reset and idle it reads 0x00000005.

Job descriptor
--------------

+-------+-----------------------+-----------------------------------------------+
| bits  | field                 | meaning                                       |
+=======+=======================+===============================================+
| 2:0   | ``kind``              | 0 kernel load, 1 dX tile, 2 dW tile, 3 drain, |
|       |                       | 4 clear, 5 to 7 invalid                       |
+-------+-----------------------+-----------------------------------------------+
| 6:4   | ``slot``              | kernel slot (load, dX) or accumulator slot    |
|       |                       | (dW, drain, clear), 0 to 6, 7 invalid         |
+-------+-----------------------+-----------------------------------------------+
| 7     | ``clear_after_drain`` | drain only, each word is zeroed after it is   |
|       |                       | read                                          |
+-------+-----------------------+-----------------------------------------------+
| 12:8  | ``height_m1``         | H - 1 (tiles)                                 |
+-------+-----------------------+-----------------------------------------------+
| 20:16 | ``width_m1``          | W - 1 (tiles)                                 |
+-------+-----------------------+-----------------------------------------------+
| 24    | ``halo_top``          | 1 the row above the tile comes in the stream, |
|       |                       | 0 zero padding                                |
+-------+-----------------------+-----------------------------------------------+
| 25    | ``halo_bottom``       | the row below                                 |
+-------+-----------------------+-----------------------------------------------+
| 26    | ``halo_left``         | the column to the left                        |
+-------+-----------------------+-----------------------------------------------+
| 27    | ``halo_right``        | the column to the right                       |
+-------+-----------------------+-----------------------------------------------+

Other bits are ignored, and so are fields that a kind does not use. A
descriptor is invalid if ``kind`` is above 4, if ``slot`` is 7, or, for a
tile, if ``W + halo_left + halo_right`` exceeds 32. Below, ``hl``, ``hr``,
``ht`` and ``hb`` stand for the four halo bits.


Jobs
====

+-------------+-------------------------------+----------------+-------------------------------+
| kind        | input beats                   | output beats   | done when                     |
+=============+===============================+================+===============================+
| kernel load | 9                             | none           | its 36 kernel words are       |
|             |                               |                | written                       |
+-------------+-------------------------------+----------------+-------------------------------+
| dX tile     | (H + ht + hb) x (W + hl + hr) | 2 x H x W      | its last beat has transferred |
+-------------+-------------------------------+----------------+-------------------------------+
| dW tile     | (H + ht + hb) x (W + hl + hr) | none           | its last update is written    |
|             | + H x W                       |                |                               |
+-------------+-------------------------------+----------------+-------------------------------+
| drain       | none                          | 18             | its last beat has transferred |
|             |                               |                | (and its word cleared)        |
+-------------+-------------------------------+----------------+-------------------------------+
| clear       | none                          | none           | its last write is done        |
+-------------+-------------------------------+----------------+-------------------------------+

The job queue has two entries, the running job included. An accepted
doorbell adds the descriptor to the queue, and a job's entry frees when the
job is done. Jobs run in queue order. A job starts when the sequencer takes
it up, which is when the job before it has issued its last operation, or,
for a drain or clear, when the last accumulator update before it has been
written.

Input beats are accepted only for queued jobs, in queue order, so the input
of the second job can enter while the first runs. ``s_axis_tready`` is low
when no queued job expects input, when a line-buffer write queue is full,
when the next row slot is still in use, and while the core is in reset.

A clear job sets all 18 words of its slot in all four accumulator banks to
zero. A dW tile adds into its slot and never clears it, so software clears
a slot (or drains it with ``clear_after_drain``) before the first tile that
accumulates into it.

The computation of each kind, the numerics and the exact order of the
accumulator updates are specified in Leven-DWB specification, sections
Numerics and Schedules.

Job span and stall counts
-------------------------

``LAST_CYCLES`` and ``STALLS`` describe the last job that completed, over
one span of ``clk`` edges. A job's queue entry frees some edges after the
job is done, in queue order. The span holds every edge at which the job is
the oldest in the queue, up to but not including the edge at which its entry
frees, which belongs to no span. A job becomes the oldest at the first edge
after the entry ahead of it frees, or at the first edge after it was queued
into an empty queue. A dX tile or a drain that is the oldest job frees its
entry two edges after its last beat transfers, so the span takes in the
edge of that beat and the one after it. For a kernel load, a dW tile and a
clear that edge is internal. Note that the span starts later than the job's
start above whenever the job ahead of it was still finishing, so issue
that overlaps the previous job is not counted. ``LAST_CYCLES`` is the number
of edges in the span.

``STALLS`` counts two kinds of edge in the span. Each condition is taken
from the ports in the ``clk`` cycle that ends at the edge.

+---------------+-------+---------------------------------------------------------+
| field         | bits  | an edge of the span counts when                         |
+===============+=======+=========================================================+
| input wait    | 15:0  | ``s_axis_tready`` is 1, ``s_axis_tvalid`` is 0, and     |
|               |       | fewer of the job's own input beats have transferred     |
|               |       | than the table above gives for it                       |
+---------------+-------+---------------------------------------------------------+
| output wait   | 31:16 | ``m_axis_tvalid`` is 1 and ``m_axis_tready`` is 0       |
+---------------+-------+---------------------------------------------------------+

An edge can count in both fields, and each field stops at 0xFFFF. Beats of
the job that transferred before its span began count as transferred, but
the edges before the span are not counted. A drain or a clear expects no
input, so its input wait is always 0, and a kernel load counts input wait
until its ninth beat has transferred. The output wait counts whatever beat
is waiting, whichever job it belongs to. Low ``s_axis_tready`` is never
counted, since that wait is the block's own. Each field is therefore at most
``LAST_CYCLES`` while ``LAST_CYCLES`` is below its limit.

For example, take a dX tile queued alone with its output always ready,
whose source holds ``s_axis_tvalid`` high from before the doorbell except
for 5 cycles inside a row, in which ``s_axis_tready`` stays 1. It reports
``STALLS`` = 0x00000005, and 0 without the gap. Note that a kernel load
takes its beats more slowly than one a cycle after the first three, so
``s_axis_tready`` is low for most of a gap there, and those cycles do not
count. A dX tile whose output is held by
``m_axis_tready`` = 0 for 70,000 cycles reports 0xFFFF in bits 31:16.

Both registers are loaded from one status transfer, in the ``pclk`` cycle
that sets ``IRQ_STATUS`` bit 0. When several jobs are done before a
transfer can start, both describe the last of them. An APB reset sets both
to 0. A core reset leaves both as they are, apart from a status transfer
that was in flight (see Resets). The job that the reset cuts is never
reported, and the next job's counts start from 0.


Input stream
============

A beat carries one pixel of 16 BF16 channels, channel ``c`` in bits
``16c+15:16c``. The beats of one job follow each other in the orders below.
The last beat of a job has ``s_axis_tlast`` = 1 and every other beat 0. An
edge without a halo reads as zero.

Kernel load
   Nine beats. Beat ``t`` holds tap ``t = 3i + j`` (kernel row ``i``,
   column ``j``) of all 16 channels, as the kernel is used in the forward
   convolution. The block stores it flipped.

dX tile
   Output-gradient rows from north to south, the top halo row first if
   ``halo_top`` is set, then rows 0 to H-1, then the bottom halo row if
   ``halo_bottom`` is set. Each row has ``W + hl + hr`` beats from west to
   east, the left halo column first.

dW tile
   Activation rows interleaved with output-gradient rows: ``X[-1]`` if
   ``halo_top`` is set, then ``X[0]``, ``dY[0]``, ``X[1]``, ``dY[1]`` and so
   on to ``X[H-1]``, ``dY[H-1]``, then ``X[H]`` if ``halo_bottom`` is set.
   An activation row has ``W + hl + hr`` beats, halo columns included, and a
   gradient row has W beats, both from west to east.

For example, a zero-padded 32x32 tile takes 1,024 input beats in dX and
2,048 in dW. A 30x30 tile with all four halos takes 1,024 in dX and
1,024 + 900 = 1,924 in dW.

Beats are counted against the descriptor. A beat whose ``tlast`` differs
from "last beat of this job" sets the job's tlast error, and the beat is
still taken as the descriptor says. The job completes normally and the
error is reported in ``ERROR`` bit 0 when it is done. A stream that ends a
job early therefore lends the next job's beats to it.


Output stream
=============

dX results
   ``2 x H x W`` beats, pixel-major from row 0, pixel 0. Each pixel has two
   beats, channels 0 to 7 and then 8 to 15, so value ``j`` of beat ``b`` is
   channel ``8b + j``. ``m_axis_tuser`` is 0, and ``m_axis_tlast`` is 1 on
   the job's last beat.

Drain
   18 beats. Beat ``2t + p`` holds tap ``t`` of channels ``8p`` to
   ``8p + 7`` of the slot, value ``j`` being channel ``8p + j``. Tap
   ``t = 3i + j`` is the gradient of the forward kernel's row ``i``, column
   ``j``. ``m_axis_tuser`` is 1, and ``m_axis_tlast`` is 1 on beat 17. With
   ``clear_after_drain`` each word is zeroed after it has been read into the
   output path.

Beats of consecutive jobs leave in job order. ``m_axis_tready`` may fall at
any time. A stall costs its own length and no beat is lost or repeated.


Doorbell
========

A write to ``DOORBELL`` submits the value in ``JOB``. The write completes
when the block answers, and ``apb_pready`` is low until then. The core
answers at once and never waits for a queue entry to free, because software
may have to feed the stream of a queued job before that job can finish.

+-----------------------------------------------+-------------+-------------+---------+
| case                                          | pslverr     | ERROR bit   | queued  |
+===============================================+=============+=============+=========+
| accepted                                      | 0           | none        | yes     |
+-----------------------------------------------+-------------+-------------+---------+
| queue full                                    | 1           | 1           | no      |
+-----------------------------------------------+-------------+-------------+---------+
| core in reset, or entering reset before it    | 1           | 2           | no      |
| answers                                       |             |             |         |
+-----------------------------------------------+-------------+-------------+---------+
| invalid descriptor (the core is not asked,    | 1           | 3           | no      |
| no wait state)                                |             |             |         |
+-----------------------------------------------+-------------+-------------+---------+

The answer crosses into the ``pclk`` domain, so a doorbell takes a few
``pclk`` cycles. Their number is not specified. A doorbell that comes while
the previous one's handshake is still returning to idle waits for it. The
descriptor is captured when the doorbell starts, so a later write to ``JOB``
never changes a submitted job.


Interrupts
==========

``irq`` is ``|(IRQ_STATUS & IRQ_ENABLE)``, a level on ``pclk``.
``IRQ_STATUS`` bit 0 is set each time the APB side learns that one or more
jobs are done, and bit 1 on every event that sets an ``ERROR`` bit, whether
or not that ``ERROR`` bit was already set. Software clears each bit by
writing 1 to it. ``JOBS_DONE``, ``LAST_CYCLES`` and ``STALLS`` are updated
in the same ``pclk`` cycle as bit 0.

Long stall
----------

``IRQ_STATUS`` bit 2 marks a job that was starved of input or held at its
output for about a tile's length, so that software need not read ``STALLS``
after every job. It is set in the ``pclk`` cycle that loads ``STALLS`` and
sets bit 0, when the new ``STALLS`` value has its input wait or its output
wait at 4,096 cycles or more, that is when bits 15:12 or bits 31:28 of the
new value are not all 0. The rules follow from that one condition:

- The threshold is inclusive: a field of 4,095 (0x0FFF) does not set the
  bit, a field of 4,096 (0x1000) does. Either field alone sets it, and both
  at once set it once.
- A saturated field, 0xFFFF, is 4,096 or more and sets the bit.
- When several jobs are done before one status transfer, ``STALLS``
  describes the last of them, and so does bit 2: a long stall of an earlier
  job of the same transfer is not reported.
- A transfer whose new value is below the threshold in both fields leaves
  bit 2 as it was. The bit is sticky like bits 0 and 1 and falls only by a
  write of 1 to bit 2 of ``IRQ_STATUS`` or by the APB reset.
- A write of 1 to bit 2 in the same ``pclk`` cycle as a load that sets it
  leaves the bit set, as for bits 0 and 1. A write of 0 changes nothing.
- ``IRQ_ENABLE`` bit 2 enables bit 2 onto ``irq``. Both bits are 0 after the
  APB reset. A core reset touches neither; a status transfer that was in
  flight at a core reset and is taken (see Resets) sets bit 2 by the same
  rule.
- A read returns the register as it was at the edge that ends its setup
  phase (see Registers). A read decided at the very edge that loads
  ``STALLS`` therefore returns bit 2, like bit 0 and ``STALLS``, from
  before the load, and every read decided at a later edge returns the new
  value. ``irq`` rises at the loading edge when bit 2 is
  enabled, so software that sees ``irq`` high and then reads ``IRQ_STATUS``
  always finds the bit that raised it.

For example, take a dX tile queued alone whose source holds
``s_axis_tvalid`` high throughout, so that its input wait is 0. If
``m_axis_tready`` is 0 at 4,100 of the span's edges at which
``m_axis_tvalid`` is 1, it reports an output wait of 4,100 (0x1004) and
sets bit 2. At 4,095 such edges it reports 0x0FFF and leaves bit 2 as it
was.


Resets
======

Each domain has its own reset and may be reset alone. The minimum length of
each reset is given in Leven-DWB specification, section Resets. Both clocks
must run during a reset.

+--------------------+---------------------------------------------------------+
| reset              | effect                                                  |
+====================+=========================================================+
| core (``rst_n``)   | The core keeps working for up to three ``clk`` edges    |
|                    | after ``rst_n`` falls, then enters reset on one edge.   |
|                    | From that edge ``s_axis_tready`` and ``m_axis_tvalid``  |
|                    | are 0, and queued and running jobs, write queues,       |
|                    | lanes, accumulator chaining state, the running job's    |
|                    | stall counts, the output FIFO and the core half of the  |
|                    | command crossing are cleared. SRAM                      |
|                    | contents are kept, so kernels and accumulator slots     |
|                    | touched by a lost job must be reloaded or cleared.      |
|                    | Registers are untouched. ``STATUS.core_ready`` reads 0  |
|                    | within three ``pclk`` cycles, and doorbells are refused |
|                    | with ``ERROR`` bit 2.                                   |
+--------------------+---------------------------------------------------------+
| APB (``presetn``)  | The domain enters reset at the second ``pclk`` edge     |
|                    | after ``presetn`` falls. At the third, registers take   |
|                    | their reset values, ``irq`` falls and the APB half of   |
|                    | the crossing goes idle, and from then on                |
|                    | ``apb_pready`` is 0 until the domain is out of reset,   |
|                    | so no transfer completes. The domain leaves reset at    |
|                    | the second edge after ``presetn`` rises and decides its |
|                    | first transfer at the third. The core is untouched,     |
|                    | running and queued jobs go on, and jobs done after the  |
|                    | reset are counted in ``JOBS_DONE``.                     |
+--------------------+---------------------------------------------------------+

After the core reset ends, ``s_axis_tready`` stays 0 until a queued job
expects input and ``m_axis_tvalid`` stays 0 until a job has output. A
doorbell is refused with ``ERROR`` bit 2 until the APB side sees the core
out of reset, up to three ``pclk`` cycles, and software waits for
``STATUS.core_ready`` before ringing. After the APB reset, an access whose
setup phase starts before the domain has left reset, or whose access phase
is held through the reset, is decided at the third ``pclk`` edge after
``presetn`` rises and completes at the next edge, with wait states.
``STATUS`` reads 0x00000008 (``core_ready`` 0, no free entry) for transfers
decided at that edge and the next, while its synchronizers restart. A
doorbell rung then waits for the crossing to restart and is answered as
usual, so it is refused with ``ERROR`` bit 2 only if the core is in reset.

A reset during a command transfer ends as follows.

+-----------------------------------------------+------------------------------+-----------------+
| moment of the reset                           | doorbell answer              | job             |
+===============================================+==============================+=================+
| core already seen in reset at the doorbell    | pslverr, ``ERROR`` bit 2     | not queued      |
+-----------------------------------------------+------------------------------+-----------------+
| core reset before the core saw the request    | pslverr, ``ERROR`` bit 2     | not queued      |
+-----------------------------------------------+------------------------------+-----------------+
| core reset after the core accepted, before    | either accepted, or pslverr  | runs until the  |
| the answer reached the APB side               | with ``ERROR`` bit 2 (order  | core enters     |
|                                               | free)                        | reset, and the  |
|                                               |                              | rest of it is   |
|                                               |                              | lost with the   |
|                                               |                              | queue           |
+-----------------------------------------------+------------------------------+-----------------+
| core reset after the answer reached the APB   | as answered                  | runs until the  |
| side                                          |                              | core enters     |
|                                               |                              | reset, and the  |
|                                               |                              | rest of it is   |
|                                               |                              | lost with the   |
|                                               |                              | queue           |
+-----------------------------------------------+------------------------------+-----------------+
| APB reset before the core saw the request     | none, the transfer is        | not queued      |
|                                               | abandoned                    |                 |
+-----------------------------------------------+------------------------------+-----------------+
| APB reset after the core saw the request      | none, the transfer is        | queued if an    |
|                                               | abandoned                    | entry was free, |
|                                               |                              | and runs        |
+-----------------------------------------------+------------------------------+-----------------+

A core reset also ends the status transfer, which reports done jobs to the
APB side. Jobs done but not yet sent are lost with the core half of the
crossing. A transfer whose request was already raised is either taken,
updating ``JOBS_DONE``, ``LAST_CYCLES``, ``STALLS`` and ``IRQ_STATUS`` bit 0
as usual, or lost, and which one is free.

Which of the two APB cases happens depends on the synchronizer's timing and
is free. Software reads ``STATUS`` and ``JOBS_DONE`` to learn the outcome. A
status transfer in flight at an APB reset is either taken after the reset or
lost with the registers, also free. A transfer that the APB side took just
before its reset, while the core still held the request, is taken again
after the reset, so the same job can be reported on both sides of an APB
reset, bit 2 included. No doorbell from before a reset is ever accepted
after the reset ends.


Ordering
========

Where two requests meet on one address or resource, the outcome is as
follows.

+----------------------------------+---------------------------------------------------+
| requests                         | outcome                                           |
+==================================+===================================================+
| two dW updates of one            | The second adds to the result of the first,       |
| accumulator word and half at     | whatever the distance, with or without bubbles.   |
| distance 1 to 6                  | It chains from the first's unrounded sum if the   |
|                                  | bank's previous valid update had the same word    |
|                                  | and half, and otherwise reads the rounded value.  |
|                                  | No update is ever lost.                           |
+----------------------------------+---------------------------------------------------+
| updates of the two halves of one | Independent. Each half is written through its own |
| word, in any cycles              | bit mask, neither disturbs the other, and they    |
|                                  | never chain into each other.                      |
+----------------------------------+---------------------------------------------------+
| back-to-back dW tiles on one     | The rule of the first row holds across the tile   |
| slot                             | boundary, since only reset, drain and clear end a |
|                                  | chain. A tile ends on channels 12 to 15 and the   |
|                                  | next starts on 0 to 3, so no chain crosses it.    |
+----------------------------------+---------------------------------------------------+
| line-buffer read and write of    | A row is read only after it is completely written |
| one row slot                     | and overwritten only after its last read. Writes  |
|                                  | wait in per-bank queues and back-pressure the     |
|                                  | input stream, and reads never wait.               |
+----------------------------------+---------------------------------------------------+
| doorbell with a full job queue   | Refused at once with pslverr and ``ERROR`` bit 1. |
|                                  | Nothing is queued.                                |
+----------------------------------+---------------------------------------------------+
| kernel load behind a dX tile     | At most two beats of the load enter the input     |
| that uses that slot              | FIFO. The rest is held (``s_axis_tready`` low)    |
|                                  | and nothing is written to the kernel bank until   |
|                                  | every earlier job has finished reading it. The    |
|                                  | tile uses the old kernels, whatever the slots.    |
+----------------------------------+---------------------------------------------------+
| dX tile behind a kernel load     | The tile reads its kernels after the load's 36    |
|                                  | words are written and uses the new ones.          |
+----------------------------------+---------------------------------------------------+
| drain or clear right after the   | Starts after the last update is written. A drain  |
| last dW update                   | sees every update.                                |
+----------------------------------+---------------------------------------------------+
| dW update after a drain or clear | Reads the bank, never the sum from before.        |
| of its slot                      |                                                   |
+----------------------------------+---------------------------------------------------+
| ``m_axis_tready`` low during a   | No beat is lost. A word is read only when the     |
| clearing drain                   | output FIFO has room for it, and is zeroed only   |
|                                  | after it has been read into the output path.      |
+----------------------------------+---------------------------------------------------+
| wrong ``s_axis_tlast``           | Beats are counted by the descriptor. The error is |
|                                  | reported in ``ERROR`` bit 0 when the job is done. |
+----------------------------------+---------------------------------------------------+
| input of the next job while one  | Accepted into free row slots, in job order.       |
| runs                             |                                                   |
+----------------------------------+---------------------------------------------------+
| register read while a counter or | Returns the value as it was at the edge that ends |
| status bit changes               | the read's setup phase (see Registers).           |
+----------------------------------+---------------------------------------------------+
| ``LAST_CYCLES`` and ``STALLS``   | Each read returns its own register. A report that |
| read in two accesses             | lands between the reads makes them describe two   |
|                                  | different jobs, so software reads ``JOBS_DONE``   |
|                                  | before and after to tell.                         |
+----------------------------------+---------------------------------------------------+
| W1C write and a hardware set in  | The bit stays set.                                |
| the same cycle                   |                                                   |
+----------------------------------+---------------------------------------------------+

=======================
Leven-DWB specification
=======================

Leven-DWB is the backward engine for 3x3 depthwise convolution in the NPU's
training path. It is hardened flat in ASAP7 as one block, ``dwb``, closed at
909 ps and placed four times at the NPU top, once for each core.

A job hands the block one tile of up to 32x32 pixels and 16 channels. In
input-gradient mode (dX) the block convolves the output gradients with the
flipped kernels and streams the FP32 results out. In weight-gradient mode
(dW) it correlates activations with output gradients and adds the sums into
FP32 accumulator banks, which a later drain job streams out. Stride is 1, and
every tile edge is either one pixel of zero padding or a one-pixel halo taken
from the neighbouring tile. Activations, gradients and kernels are BF16.

Data flows west to east. Input beats from the scratchpad enter a line buffer
of eight SRAM banks. A transpose stage turns each pixel-major word into
per-lane operand windows, and the lanes form nine BF16 products a cycle and
reduce them to one FP32 value. In dX that value is a result. In dW it is one
update of an accumulator bank. Results and drained weight gradients leave on
the east edge. A sequencer runs jobs from a two-entry queue that software
fills over APB. What is seen at the ports and registers is specified in
Leven-DWB interface.

+-----------------------+-------------------------------------------------------+
| module                | function                                              |
+=======================+=======================================================+
| ``dwb_apb_regs``      | registers on ``pclk``, doorbell, errors, interrupt    |
+-----------------------+-------------------------------------------------------+
| ``dwb_cmd_cdc``       | descriptors into the core, answers and status back    |
+-----------------------+-------------------------------------------------------+
| ``dwb_sequencer``     | job queue, band, row, block and tap counters, issue   |
+-----------------------+-------------------------------------------------------+
| ``dwb_stream_in``     | input beats, tlast check, per-bank write queues       |
+-----------------------+-------------------------------------------------------+
| ``dwb_line_buffer``   | eight banks holding 16 row slots                      |
+-----------------------+-------------------------------------------------------+
| ``dwb_transpose``     | line-buffer words into each lane's staging            |
+-----------------------+-------------------------------------------------------+
| ``dwb_kernel_store``  | flipped kernels of seven slots, lanes' kernel         |
|                       | registers                                             |
+-----------------------+-------------------------------------------------------+
| ``dwb_lane`` (LANES)  | nine products, alignment, reduction, rounding         |
+-----------------------+-------------------------------------------------------+
| ``dwb_accumulator``   | one 1R1W bank with its FP32 adder and forwarding      |
| (4)                   |                                                       |
+-----------------------+-------------------------------------------------------+
| ``dwb_result_buffer`` | first eight channels of a dX row                      |
+-----------------------+-------------------------------------------------------+
| ``dwb_stream_out``    | 16-beat output FIFO, beats of results and drains      |
+-----------------------+-------------------------------------------------------+

SRAMs, clock gates and synchronizers sit behind wrappers of their own:
``dwb_sram_sp_256x64`` (``fakeram_256x64``), ``dwb_sram_1r1w_128x64``
(``fakeregfile_128x64``), ``dwb_clock_gate`` (``ICGx1_ASAP7_75t_R``),
``dwb_sync`` (two flops) and ``dwb_reset_sync``. Constants that several
units use are in the package ``dwb_pkg``.


Numerics
========

Every result is fixed bit for bit. The reference model, the RTL and the
testbench follow the rules below and nothing else.

A BF16 value has a sign, an 8-bit exponent field ``e`` and a 7-bit fraction
``f``. It reads as zero when ``e`` is 0, whatever ``f`` holds, so subnormal
inputs are flushed. It reads as infinity when ``e`` is 255 and ``f`` is 0,
as NaN when ``e`` is 255 and ``f`` is not 0, and otherwise as a normal number
with the 8-bit significand ``{1,f}``.

Lane dot product
----------------

A lane takes nine operand pairs (a\ :sub:`i`, b\ :sub:`i`) and returns one
FP32 value. The products are aligned in a fixed window, summed exactly and
rounded once.

#. Each product gets the sign ``sa ^ sb`` and a kind. It is NaN if either
   operand is NaN, or if one is infinity and the other zero. Otherwise it is
   infinity if either operand is infinity, zero if either is zero, and
   finite in all other cases. A finite product has the 16-bit mantissa
   ``P = {1,fa} * {1,fb}`` (so 2^14 <= P < 2^16) and the 9-bit exponent key
   ``k = ea + eb``.
#. Any NaN product, or infinite products of both signs, give the NaN
   ``0x7FC00000``. Otherwise any infinite product gives infinity of its sign
   (``0x7F800000`` or ``0xFF800000``).
#. ``Emax`` is the largest ``k`` among the finite nonzero products. Zero
   products take no part in it. With no finite nonzero product the result is
   ``0x00000000``.
#. Each finite product is aligned into a 36-bit window as
   ``A = (P << 20) >> (Emax - k)``. Bits shifted out are dropped, and ``A``
   is 0 when ``Emax - k`` is 36 or more. The sign is then applied as a 37-bit
   two's complement term.
#. The nine terms are added exactly into ``T``, a 41-bit two's complement
   sum. It cannot overflow (see below).
#. If ``T`` is 0 the result is ``0x00000000``. Otherwise the result sign is
   the sign of ``T``, ``M = |T|`` (below 2^40), ``n`` is the position of the
   leading one of ``M`` (0 to 39), and the biased exponent before rounding is
   ``x = Emax + n - 161``.
#. ``M`` is rounded to 24 significant bits, to nearest even. For ``n > 23``
   the kept part is ``M >> (n - 23)``, the guard bit is bit ``n - 24`` and the
   sticky bit is the OR of the bits below it. The kept part is incremented
   when ``guard & (sticky | kept[0])``. For ``n <= 23`` the value is exact.
   A carry to 2^24 gives 2^23 and ``x + 1``.
#. After rounding, ``x >= 255`` gives infinity of the result sign and
   ``x <= 0`` gives ``0x00000000``. Otherwise the result is
   ``sign << 31 | x << 23 | kept[22:0]``.

Note that flushing always gives +0, also for a negative sum, and that the
window truncates the magnitude, so a small product is lost even where larger
ones cancel. The constant 161 places a single product 1.0 x 1.0 (``Emax`` =
254, ``A`` = 2^34, ``n`` = 34) at ``x`` = 127.

A term is just below 2^36 at most (mantissa 255 x 255), so nine of them
need 40 magnitude bits and a sign. Nine products of BF16 ``0x3FFF`` squared
at one exponent sum to about 1.12 x 2^39, which is why the tree, the
carry-propagate adder and the leading-zero count are all 41 bits wide. That
case gives ``0x420EE090``, or ``0xC20EE090`` with one operand negated.

The examples below use ``0x3F80`` (1.0) as the second operand of every
product and leave the unused pairs at zero.

+-------------------------------+--------------+--------------------------------+
| first operands                | result       | why                            |
+===============================+==============+================================+
| 0x3F80, 0x3380 (2^-24)        | 0x3F800000   | ``T`` = 2^34 + 2^10, guard 1,  |
|                               |              | sticky 0, kept even, no round  |
+-------------------------------+--------------+--------------------------------+
| 0x3F80, 0x3380, 0x3080        | 0x3F800001   | 2^-30 aligns to 2^4, sets      |
| (2^-30)                       |              | sticky, rounds up              |
+-------------------------------+--------------+--------------------------------+
| 0x3F80, 0x3380, 0x2D00        | 0x3F800000   | 2^-37 lies past the window     |
| (2^-37)                       |              | (shift 37), sticky stays 0     |
+-------------------------------+--------------+--------------------------------+
| 0x3F80, 0xBF80, 0x2B80        | 0x00000000   | 1 - 1 cancels, 2^-40 was       |
| (2^-40)                       |              | truncated away                 |
+-------------------------------+--------------+--------------------------------+

An exact sum rounded once would give ``0x3F800001`` in the third case and
``0x2B800000`` in the fourth.

Accumulator add
---------------

An accumulator keeps its running sum in the form (nan, inf, sign, ``e``,
``m``), where ``e`` is a 10-bit unsigned exponent and ``m`` a signed integer
with ``|m| < 2^32``. Its value is ``m * 2^(e - 158)``.

An FP32 value ``v`` is unpacked as follows. Exponent 255 gives infinity
(fraction 0) or NaN. Exponent 0 gives zero (``e`` = 0, ``m`` = 0), so a
subnormal pattern read from a bank counts as zero. Any other value gives
``e`` = its exponent and ``m = +/-({1,f} << 8)``.

``add(X, Y)`` of two values in that form is:

- NaN if either is NaN, or both are infinite with different signs
- else infinity of its sign if either is infinite
- else zero if both ``m`` are 0, and the other operand unchanged if one
  ``m`` is 0
- else, with ``E = max(eX, eY)``, each magnitude is shifted right by
  ``E - e`` (truncated, 0 for a shift of 32 or more), the signs are applied
  and the two are added exactly. A sum of magnitude 2^32 or more has its
  magnitude shifted right by one (truncated toward zero) and ``E`` is
  incremented. The result ``(E, sum)`` is called S.

``round(S)`` gives ``0x7FC00000`` for NaN, the signed infinity for
infinity and ``0x00000000`` for ``m`` = 0. Otherwise ``M = |m|`` is shifted
left by its leading-zero count ``z`` in 32 bits and ``x = e - z``. The kept
part is ``M[31:8]``, the guard bit ``M[7]`` and the sticky bit the OR of
``M[6:0]``. Rounding to nearest even, the carry, infinity for ``x >= 255``
and +0 for ``x <= 0`` follow the lane rules.

Bank update rule
----------------

Each accumulator bank sees a sequence of updates (word ``w``, half ``h``,
lane sum ``Y``). The operand ``X`` of an update is chosen as follows:

- If the bank's previous valid update had the same word and half, ``X`` is
  that update's S, unrounded.
- Otherwise ``X`` is ``unpack`` of the bank's current value at (``w``,
  ``h``), which includes the rounded write of every earlier update.

The bank then holds ``round(add(X, unpack(Y)))``, and ``add(X, unpack(Y))``
becomes the S that the next update may chain from. The previous-update state
is cleared by reset and at the start of every drain and clear job, so a
first update after a clear reads the cleared bank and never a stale S. It is
not cleared between dW jobs, but a tile ends on channels 12 to 15 and the
next starts on channels 0 to 3, so no chain crosses a tile boundary.

Chaining depends only on the order of updates, never on their cycle
distance, so bubbles do not change a result and the model needs only the
schedule. The two channels in one word (its two halves) never chain into
each other.

For example, a bank holds 1.0 and receives two updates of 2^-24 at the same
address back to back. The first gives S = (127, 2^31 + 2^7), which rounds to
``0x3F800000`` (a tie, kept even). The second chains from that S and gives
2^31 + 2^8, which rounds to ``0x3F800001``. Two separately rounded adds would
have left ``0x3F800000``.

Note that S is not bounded by the FP32 range. A chain can carry S past
exponent 254 while the bank holds infinity, and a later update of the chain
works from S, not from the stored infinity.


Schedules
=========

``LANES`` is written L below (4 planned, 2 supported). Channel group ``g``
covers channels ``L*g`` to ``L*g + L - 1``, and lane ``l`` takes channel
``L*g + l``. A group never straddles a 64-bit line-buffer word, which is why
L is 2 or 4. Both schedules are fixed exactly, because the order of dW
updates decides every chained rounding.

Input-gradient tiles (dX)
-------------------------

The result is

``dX[c][y][x] = sum over i, j in 0..2 of dY[c][y+i-1][x+j-1] * K[c][2-i][2-j]``

and the nine products of one pixel form one lane dot product. The issue
order is:

- for each row ``y`` from 0 to H-1
- for each half ``h`` (channels 0 to 7, then 8 to 15)
- for each pixel ``x`` from 0 to W-1
- for each group of that half (``8/L`` groups), one cycle

Each lane keeps a 3x3 window for each group of the half and slides it one
column every ``8/L`` cycles. At four lanes every cycle reads three
line-buffer words, rows ``y-1``, ``y`` and ``y+1`` at column ``x+1`` in the
group's channel quad. The first two columns of each half row, 12 words, are
read ahead on the line buffer's fourth read port. That read-ahead starts in
the first cycle of the previous half row, gives way where it meets that
half row's reads in one bank, and the half row starts once it is complete.
A half row therefore takes at least 13 cycles, more where the read-ahead
gives way often, and a half-row change costs no cycle only where the
previous half row outlasts the read-ahead.

Results of the first half go into the result banks. During the second half
each pixel's first beat (channels 0 to 7) is read back from the banks while
its second beat comes from the lanes, so results leave pixel-major at one
beat a cycle. A row takes ``16W/L`` cycles (4W at four lanes) where the
read-ahead keeps up, and the output is busy during its second half.

A tile takes ``H x W x 16 / L`` issue cycles, 32 x 32 x 4 = 4,096 at
32x32 and four lanes. Before its first issue the tile's 36 kernel words are
read into the lanes' kernel registers, one a cycle. From 9 columns at four
lanes (11 with a left halo) and from 4 columns at two lanes, 37 cycles pass
without issue between back-to-back tiles, which therefore follow each
other every issue count + 37 cycles (section Tile overlap gives the 32x32
figures).

Narrower tiles are paced by the read-ahead: a 32x1 tile at four lanes
takes about 26 cycles a row where its issue takes 4. Their periods at 32
rows, with the issue count in brackets, are:

+---------+--------------+--------------+--------------+--------------+
| columns | four lanes,  | four lanes,  | two lanes,   | two lanes,   |
|         | no side halo | both side    | no side halo | both side    |
|         |              | halos        |              | halos        |
+=========+==============+==============+==============+==============+
| 1       | 858 (128)    | 920 (128)    | 860 (256)    | 860 (256)    |
+---------+--------------+--------------+--------------+--------------+
| 2       | 860 (256)    | 984 (256)    | 864 (512)    | 910 (512)    |
+---------+--------------+--------------+--------------+--------------+
| 3       | 892 (384)    | 1,001 (384)  | 914 (768)    | 960 (768)    |
+---------+--------------+--------------+--------------+--------------+
| 4       | 894 (512)    | 1,066 (512)  | issue + 37   | issue + 37   |
+---------+--------------+--------------+--------------+--------------+
| 5       | 957 (640)    | 1,113 (640)  | issue + 37   | issue + 37   |
+---------+--------------+--------------+--------------+--------------+
| 6       | 973 (768)    | 1,145 (768)  | issue + 37   | issue + 37   |
+---------+--------------+--------------+--------------+--------------+
| 7       | 992 (896)    | 1,178 (896)  | issue + 37   | issue + 37   |
+---------+--------------+--------------+--------------+--------------+
| 8       | 1,076        | 1,242        | issue + 37   | issue + 37   |
|         | (1,024)      | (1,024)      |              |              |
+---------+--------------+--------------+--------------+--------------+
| 9       | issue + 37   | 1,309        | issue + 37   | issue + 37   |
|         |              | (1,152)      |              |              |
+---------+--------------+--------------+--------------+--------------+
| 10      | issue + 37   | 1,347        | issue + 37   | issue + 37   |
|         |              | (1,280)      |              |              |
+---------+--------------+--------------+--------------+--------------+

A tile with one side halo comes between the two columns of its lane count.
Top and bottom halo rows add up to 7 cycles, consecutive periods of one
shape differ by up to 4 cycles, and the extra cycles grow with the row
count (an 8x1 tile at four lanes takes 234). The figures come from the
bench's dX period run, ``make dx-period`` (run record
``runs/dx_tile_period.rst``), at four and two lanes, on release 1.0's RTL
and on release 1.3's, which give the same periods.

Weight-gradient tiles (dW)
--------------------------

For each tap ``t = 3i + j`` and channel ``c`` the engine adds, block by
block,

``sum over the block's pixels (y, x) of X[c][y+i-1][x+j-1] * dY[c][y][x]``

into the accumulator of channel ``c``, tap ``t`` and the job's slot. Rows
form bands of three (the last band has ``H mod 3`` rows when that is not 0)
and each band is cut into blocks three columns wide (the last has
``W mod 3`` columns). Missing pixels of a short band or block give zero
products. The issue order is:

- for each band
- for each group ``g`` from 0 to ``16/L - 1`` (a band and group form a run)
- for each block ``b`` from west to east, starting at 0 in every run
- for each tap, 0 to 8 when ``b`` is even and 8 to 0 when ``b`` is odd, one
  cycle

In that cycle lane ``l`` sums the nine products of its block and tap and
sends the sum to bank ``c mod 4`` (bank ``l`` at four lanes), word
``(slot*9 + t)*2 + c div 8``, half ``(c div 4) mod 2``, with ``c = L*g + l``.
For the block the lane holds the nine output gradients and the 5x5
activations around them. Moving one block east needs 15 new activation words
and 9 gradient words, so 24 reads every nine cycles. A run's first block
needs 34 words and is read during the previous run's last block, which is
why the line buffer offers four read ports.

The serpentine tap order makes the last tap of one block and the first tap
of the next hit the same address in consecutive cycles. The example below
is lane 1 (channel 1 in group 0, channel 5 in group 1) in band 0 of a 32x32
tile, slot ``s``.

+---------+-------+-------+---------+-------------+---------------+------+
| cycles  | group | block | columns | taps        | word          | half |
+=========+=======+=======+=========+=============+===============+======+
| 0-8     | 0     | 0     | 0-2     | 0, 1 ... 8  | (9s + t)*2    | 0    |
+---------+-------+-------+---------+-------------+---------------+------+
| 9-17    | 0     | 1     | 3-5     | 8, 7 ... 0  | (9s + t)*2    | 0    |
+---------+-------+-------+---------+-------------+---------------+------+
| 18-26   | 0     | 2     | 6-8     | 0, 1 ... 8  | (9s + t)*2    | 0    |
+---------+-------+-------+---------+-------------+---------------+------+
| 90-98   | 0     | 10    | 30-31   | 0, 1 ... 8  | (9s + t)*2    | 0    |
+---------+-------+-------+---------+-------------+---------------+------+
| 99-107  | 1     | 0     | 0-2     | 0, 1 ... 8  | (9s + t)*2    | 1    |
+---------+-------+-------+---------+-------------+---------------+------+

Tap 8 is updated in cycles 8 and 9 (distance 1, chained through S), tap 7
in cycles 7 and 10 (distance 3) and tap 6 in cycles 6 and 11 (distance 5).
Without bubbles the same-address distances are odd. Bubbles add the even
ones.

With ``W`` = 28 a run has ten blocks and ends on tap 0 of block 9. The next
run starts with tap 0 of channel 5, which is the other half of the word that
channel 1 just updated. That update reads the bank and does not chain,
because an address is a word and a half.

A tile takes ``ceil(H/3) x ceil(W/3) x 9 x 16 / L`` issue cycles, which is
11 x 11 x 9 x 4 = 4,356 at 32x32 and four lanes. That leaves 44 cycles of
the 4,400-cycle budget, so band, group and block changes cost no cycle.
Staging is double-buffered, and the next tile's rows are loaded while the
last band runs, into the row slots that the running tile has released. The
last band keeps its slots until its last block has been read, and a halo
row also leaves the odd slot after it empty (section Line buffer). When the
next tile's first band does not fit into the slots that are left, its first
block waits until the missing rows have been loaded into released slots.
This happens only where a bottom halo row is followed by a top one, or
where the last band has three rows and the tile has one halo row. Between
32x32 tiles with both halo rows it costs 36 cycles, so such a tile takes
4,392 cycles, still within the budget. The largest cost is 132 cycles,
between 3x32 tiles with both halo rows. Two lanes lose the same number of
cycles. Every other tile change costs no cycle.

Tile overlap
------------

In both modes the next tile's first rows enter free row slots while the
current tile's last rows are processed, and the sequencer takes up the next
job as soon as the running one has issued its last operation. The exceptions
are drain and clear jobs, which wait until the last accumulator update has
been written, and the kernel rules in Leven-DWB interface, section Ordering.
The steady-state tile period is therefore the issue count, plus the
kernel read in dX, the read-ahead of dX tiles narrower than 9 to 11 columns
at four lanes or 4 columns at two lanes (section Input-gradient tiles), and
the wait for row slots at a dW tile change with halo rows (section
Weight-gradient tiles). This assumes that each job is queued, and its input
offered, while the job ahead of it runs. The queue holds two jobs, so a job
can only be queued once the job two places ahead of it is done, and short
tiles can therefore come further apart than their issue count (at four
lanes, dW tiles of 72 issue cycles or fewer).

+------+------+--------------------+--------------------+--------------------+
| L    | mode | issue cycles,      | period, about      | budget             |
|      |      | zero-padded 32x32  |                    |                    |
|      |      | tile               |                    |                    |
+======+======+====================+====================+====================+
| 4    | dX   | 4,096              | 4,133              | 4,400              |
+------+------+--------------------+--------------------+--------------------+
| 4    | dW   | 4,356              | 4,356              | 4,400              |
+------+------+--------------------+--------------------+--------------------+
| 2    | dX   | 8,192              | 8,229              | none               |
+------+------+--------------------+--------------------+--------------------+
| 2    | dW   | 8,712              | 8,712              | none               |
+------+------+--------------------+--------------------+--------------------+


Lane pipeline
=============

+-------+---------------------------------------------------------------------+
| stage | work                                                                |
+=======+=====================================================================+
| L0    | issue, line-buffer address                                          |
+-------+---------------------------------------------------------------------+
| L1    | SRAM read (218 ps typical, derated by 10%), registered beside the   |
|       | bank                                                                |
+-------+---------------------------------------------------------------------+
| L2    | transpose multiplexer into the lane's staging registers             |
+-------+---------------------------------------------------------------------+
| L3    | operand select (tap offset in the 5x5 staging in dW)                |
+-------+---------------------------------------------------------------------+
| L4    | nine 8x8 mantissa products, exponent keys, signs, special flags     |
+-------+---------------------------------------------------------------------+
| L5    | largest exponent of nine, shift amounts                             |
+-------+---------------------------------------------------------------------+
| L6    | alignment into the 36-bit window, two's complement                  |
+-------+---------------------------------------------------------------------+
| L7-L8 | carry-save tree of nine, 41-bit carry-propagate add                 |
+-------+---------------------------------------------------------------------+
| L9    | 41-bit leading-zero count, normalize                                |
+-------+---------------------------------------------------------------------+
| L10   | round to nearest even, flush, overflow, FP32 result                 |
+-------+---------------------------------------------------------------------+

``dwb_lane_dot`` takes its operands from the L3 registers and delivers the
sum in the L10 registers, ``LANE_DOT_LATENCY`` = 7 cycles later. A stage may
be split where placed timing needs it, and the latency constant then
changes with it.

The pipeline never stalls. The sequencer issues an operation only when its
operands are in the line buffer, the tile's kernels are in the lanes' kernel
registers and, in dX, the output FIFO has a credit for every result in
flight. A bubble is a cleared valid bit, and each stage's registers are
clock-gated by their own valid. Because nothing stalls, no stall signal
has to reach every lane's registers in one cycle.


Accumulators
============

Each of the four accumulators owns one 128x64 bank (bank ``b`` holds the
channels with ``c mod 4 = b``) and an FP32 adder.

+-------+---------------------------------------------------------------------+
| stage | work                                                                |
+=======+=====================================================================+
| A0    | lane sum in, bank read always issued                                |
+-------+---------------------------------------------------------------------+
| A1    | read data registered, replaced by any write to the same word and    |
|       | half that lands during A0 or A1, address compare for chaining       |
+-------+---------------------------------------------------------------------+
| A2    | operand select, align, add, carry shift, giving S                   |
+-------+---------------------------------------------------------------------+
| A3-A4 | normalize, round to nearest even, masked write                      |
+-------+---------------------------------------------------------------------+

The S register feeds the operand select of A2 in the next cycle. That loop
(select, exponent compare, alignment shift, 33-bit signed add and the
one-bit carry shift) is one cycle by construction, because a tap can be
updated again in the very next cycle, and it is the path that sets the
clock. Normalization and rounding stay out of it in A3 and A4, and the
address compare is made in A1. The loop's setup and hold slack are reported
on their own for each bank at SS and FF, from the S registers to their own
D pins.

The S register loads only on a valid update, so it always holds the previous
valid update's sum. The table shows where the operand of a second update to
the same address comes from when the first was issued in cycle ``n`` (its
write is presented in ``n + 4`` and read back from ``n + 5``).

+----------+---------------------------------+----------------------------------+
| distance | only bubbles in between         | other updates in between         |
+==========+=================================+==================================+
| 1        | S                               | (not possible)                   |
+----------+---------------------------------+----------------------------------+
| 2        | S                               | never issued by the schedule     |
+----------+---------------------------------+----------------------------------+
| 3        | S                               | write lands in A1, captured      |
+----------+---------------------------------+----------------------------------+
| 4        | S                               | write lands in A0, captured (the |
|          |                                 | same-cycle read returns old data)|
+----------+---------------------------------+----------------------------------+
| 5, 6     | S                               | bank read                        |
+----------+---------------------------------+----------------------------------+

The pattern A, B, A at distance 2 would miss the write, and the dW schedule
never issues it to one bank. Writes use the bank's bit mask of their half,
so the two halves of a word never disturb each other.

A drain or clear access is issued only when no update is in A0 to A4
(``busy`` low) and no update is issued in the same cycle. A drain therefore
starts after the last dW update has been written and reads it. Drain data
is valid ``ACC_DRAIN_LATENCY`` = 2 cycles after the read.


Memories
========

+---------------------------+-------+--------------------------+----------------+
| use                       | count | macro                    | words used     |
+===========================+=======+==========================+================+
| line buffer               | 8     | ``fakeram_256x64``       | 2,048          |
+---------------------------+-------+--------------------------+----------------+
| dX results                | 2     | ``fakeram_256x64``       | 2 x 64         |
+---------------------------+-------+--------------------------+----------------+
| flipped kernels           | 1     | ``fakeram_256x64``       | 252            |
+---------------------------+-------+--------------------------+----------------+
| weight-gradient           | 4     | ``fakeregfile_128x64``   | 4 x 126        |
| accumulators              |       |                          |                |
+---------------------------+-------+--------------------------+----------------+

The 256x64 macro is single-port, 16.72 x 42.0 um, with read data registered
in the macro and valid one cycle after the access. The 128x64 macro has one
read and one write port, 8.36 x 33.6 um, and a bit mask. A read and a write
of one address in the same cycle return the old data. Both have their pins
on the west edge on M4 and block M1 to M4. Their Liberty views are typical
only, so SRAM timing carries a 10% derate and is an estimate. In shift mode
every wrapper holds its enables off (input ``hold_off``, driven by
``scan_en``).

Line buffer
-----------

The eight banks hold 16 row slots of 128 words, one row of up to 32 pixels
with four words a pixel. Word (slot ``r``, column ``x``, quad ``q``) holds
channels ``4q`` to ``4q + 3`` of pixel ``x``, channel ``4q + j`` in bits
``16j + 15 : 16j``. It is stored in bank ``(x + 2q + 3r) mod 8`` at address
``r*16 + q*4 + (x >> 3)``.

This map has the properties the schedules rely on. The four words of one
input beat go to four different banks. Slots ``r-1``, ``r`` and ``r+1`` at
one (``x``, ``q``) are in three banks, also across the wrap from slot 15 to
slot 0. Four consecutive columns of one row are in four banks. For example,
slot 5, column 10 puts quads 0 to 3 in banks 1, 3, 5 and 7 at addresses 81,
85, 89 and 93, and slots 4, 5 and 6 put quad 0 of column 10 in banks 6, 1
and 4.

Rows take slots in arrival order. In dW an activation row always takes an
even slot and its gradient row the odd slot after it, and an odd slot is
skipped where needed. Three activation rows two slots apart are still in
three banks, but the first and fifth rows of a 5x5 window fall in one bank,
so the sequencer reads them in different cycles.

Reads come first. Each bank has a write queue, input words wait there until
their bank is free, and ``s_axis_tready`` falls when a queue is full. A row
slot is read only after its row has been written completely, and written
only after the last read of the row it held before. Per cycle dX needs three
reads and one write, and dW 24 reads per nine cycles (34 at the start of a
run) and 1.9 writes, so at most 5.7 of the eight banks' accesses.

Result banks
------------

A word holds two FP32 values of adjacent channels, the lower channel in bits
31:0. At four lanes each first-half cycle writes one word to each bank,
channels ``4g'`` and ``4g' + 1`` to bank 0 and ``4g' + 2`` and ``4g' + 3``
to bank 1, at address ``2x + g'`` (``g'`` is the group within the half).
Each bank then holds ``2W`` words of a half row. The banks cannot queue the
result stream, because four results a cycle would need two words written and
two read, and two single-port banks give two accesses in all. That is why a
dX row runs in two halves, with both banks written in every first-half cycle
and read in every second-half cycle.

Output FIFO
-----------

``dwb_stream_out`` holds a register FIFO of 16 beats. It takes results and
drain beats that are in flight when ``m_axis_tready`` falls, and issue runs
on its credits. At full rate about 12 beats are in the lane and bank
pipelines, which sets the depth. A stall then costs exactly its own length.

Kernel bank
-----------

The word at address ``(slot*9 + k)*4 + q`` holds flipped tap ``k = 8 - t``
of channels ``4q`` to ``4q + 3`` of kernel slot ``slot`` (0 to 6), channel
``4q + j`` in bits ``16j + 15 : 16j``. A kernel load writes 36 words, and a
dX tile reads the same 36 words into the lanes' kernel registers, which hold
all 16 channels of the tile.

Accumulator banks
-----------------

Bank ``b`` holds channel ``c`` with ``c mod 4 = b``, at pair ``p = c div 8``
and half ``h = (c div 4) mod 2``. The word address is
``w = (slot*9 + t)*2 + p`` for slot 0 to 6 and tap 0 to 8, so a slot is the
18 words from ``slot*18``. Half 0 is bits 31:0 and half 1 bits 63:32. One
word from each bank at one address is one output beat of eight channels.


Jobs and halos
==============

Jobs run in queue order, one at a time at the issue stage: kernel load (nine
beats, stored flipped in a slot), dX tile, dW tile, drain of a slot (18
beats, optionally clearing it) and clear. A tile has an output region of H
by W pixels, 1 to 32 each, and 16 channels. Each of its four edges is either
zero padding or a halo that comes in the input stream, activations in dW and
output gradients in dX. An input row with its halo columns is at most 32
pixels, so a tile with both side halos has at most 30 output columns. A map
larger than 32x32 is cut into tiles with halos on their inner edges, and the
results equal those of the whole map. Descriptors, beat orders and the queue
are specified in Leven-DWB interface, section Jobs.


Clocks and modes
================

+---------------+-------+------------------------------------+--------------+
| SDC clock     | port  | func                               | shift        |
+===============+=======+====================================+==============+
| ``core_clk``  | clk   | 909 ps (1.1 GHz at SS, 0.63 V,     | 10 ns        |
|               |       | 100 C)                             |              |
+---------------+-------+------------------------------------+--------------+
| ``apb_clk``   | pclk  | 10 ns, asynchronous to core_clk    | 10 ns        |
+---------------+-------+------------------------------------+--------------+

Uncertainty is 27 ps for setup and 8 ps for hold in both modes. Setup is
closed at SS, hold at SS and FF, with 5% OCV and extracted parasitics. In
``func`` mode ``test_mode`` and ``scan_en`` are 0, in ``shift`` mode both
are 1.

Each interface's budget is the external delay on its edge, for inputs and
outputs alike. What is left inside is the period less the budget and the
setup uncertainty.

+------------------------+---------+----------------------------------------+
| interface              | budget  | left inside at 909 ps                  |
+========================+=========+========================================+
| ``s_axis`` (west)      | 410 ps  | 472 ps                                 |
+------------------------+---------+----------------------------------------+
| ``m_axis`` (east)      | 360 ps  | 522 ps                                 |
+------------------------+---------+----------------------------------------+
| APB, irq (south)       | 4 ns    | 6 ns less uncertainty, at 10 ns        |
+------------------------+---------+----------------------------------------+
| scan ports (shift)     | 4 ns    | 6 ns less uncertainty, at 10 ns        |
+------------------------+---------+----------------------------------------+

For an output the 472 ps or 522 ps include the clock latency to the
launching register, so ``s_axis_tready`` and every ``m_axis`` output come
from registers next to their pins, with only the reset gate after
``s_axis_tready``'s register. The minimum external delay is 0 on every port,
so each input register must also meet hold against a pin that changes at
the clock edge.

Signals between the two clocks pass only through ``dwb_cmd_cdc`` and the
reset synchronizers. Single control bits go through ``dwb_sync``. Data
(descriptor, answer bit, status payload) is held stable while its request
or acknowledge is high. Free queue entries cross Gray coded (00, 01, 11),
since in operation they change by one at a time. A core reset can jump from
00 to 11, and the 10 that may be seen on the way reads as one free entry.
Every crossing path is bounded by
``set_max_delay -ignore_clock_latency`` of one core period, 909 ps. Clock
groups are not used, because they would leave these wires unbounded, and a
held word must settle before its synchronized strobe is seen two cycles
later.


Resets
======

Each domain has one ``dwb_reset_sync``. It samples its reset pin (``rst_n``
or ``presetn``) with two plain flops and drives the domain's synchronous
``reset_n``, so both assertion and release are synchronized. There is no
asynchronous-reset flop in the design. We synchronize the assertion too
because ``s_axis_tready`` is gated by the core reset, and a fall between
clock edges into the running scratchpad could be caught by some of its flops
and not by others. In ``test_mode`` the synchronizer is bypassed and its
output is the pin.

Every other flop either resets synchronously from its domain's ``reset_n``
or has no reset. Every clock-gate enable includes ``~reset_n``, so gated
registers see the reset. SRAM contents are not cleared. What a reset does at
the ports is specified in Leven-DWB interface, section Resets.

Both clocks must run during either reset. The minimum lengths below are
derived from the command crossing, which is the only handshake that a reset
of one domain must leave clean.

+----------------------------------------------------+-------------------------+
| core reset, worst case from the fall of ``rst_n``  | time                    |
+====================================================+=========================+
| core enters reset (two flops and sampling phase)   | 3 clk                   |
+----------------------------------------------------+-------------------------+
| APB side sees the core in reset through            | + 3 pclk                |
| ``dwb_sync``                                       |                         |
+----------------------------------------------------+-------------------------+
| APB side ends a waiting doorbell with pslverr and  | + 1 pclk                |
| drops its request                                  |                         |
+----------------------------------------------------+-------------------------+
| core sees the request low                          | + 3 clk                 |
+----------------------------------------------------+-------------------------+

The core must still be in reset at that point, or a request from before the
reset could be accepted after it. The core leaves reset 2 to 3 clk after
``rst_n`` rises, so ``rst_n`` must be low for at least 4 pclk + 4 clk. We
also ask for at least 5 pclk, which is the longer of the two at 100 MHz and
1.1 GHz.

The APB domain enters reset at the second pclk edge after ``presetn`` falls
and drops the request at the third, up to 3 pclk after the fall. In the
worst case the core's first synchronizer flop first catches the request at
the very edge at which it falls. The core then captures the descriptor two
clk later, raises its acknowledge at the next edge and drops it at the one
after, 4 clk after the fall. The APB domain leaves reset at the second pclk
edge after ``presetn`` rises and first samples the acknowledge at the third,
at least 2 pclk after the rise. It raises a new request only once it has
seen the acknowledge low. Had it sampled before the core was done with the
cut request, the core's late acknowledge could answer the next doorbell,
whose job would then never run. ``presetn`` must therefore be low for at
least 1 pclk + 4 clk, and for at least 3 pclk so that the domain sees two
clean edges of its reset. The status handshake needs nothing more, because
the core holds its status request until it sees an acknowledge.

At power-up both resets are asserted together. ``presetn`` then lasts until
the core has entered reset (3 clk), so the APB side never takes the status
request or the state of a core that has not yet been reset.

+--------------+---------------------------------------------------------------+
| reset        | minimum low time, both clocks running                         |
+==============+===============================================================+
| ``rst_n``    | at least 4 pclk + 4 clk periods and at least 5 pclk periods   |
|              | (50 ns at 100 MHz and 1.1 GHz)                                |
+--------------+---------------------------------------------------------------+
| ``presetn``  | at least 1 pclk + 4 clk periods and at least 3 pclk periods   |
|              | (30 ns at 100 MHz and 1.1 GHz)                                |
+--------------+---------------------------------------------------------------+
| both         | each its own minimum, asserted together at power-up, released |
|              | in either order                                               |
+--------------+---------------------------------------------------------------+


Sizing
======

``LANES`` is the sizing parameter, 4 as planned and 2 also supported. The
planned size is about 85,000 standard-cell instances at four lanes plus
the 15 macros, inside the 110,000 cells that sign-off handles in one level
on ASAP7. The first synthesis counts the cells, and ``LANES`` is set to the
supported value that comes nearest to 85,000. If the count is still far off,
the planned size here is corrected, and nothing is added or removed to reach
a number. The ``ID`` register reports ``LANES``.


Floorplan
=========

The outline is a rectangle of about 3:2, long side west to east, sized for
63% starting utilization. It is fixed at RTL freeze and never grows. The
macros' area counts toward the utilization.

+-----------------------------+---------------------------------+---------------+
| quantity                    | rule                            | value         |
+=============================+=================================+===============+
| standard-cell area          | synthesized cell area at        | 13,175 um2    |
| ``A_cells``                 | ``LANES`` = 4 (first synthesis) |               |
+-----------------------------+---------------------------------+---------------+
| macro area                  | 11 x 16.72 x 42.0 + 4 x 8.36 x  | 8,848 um2     |
|                             | 33.6                            |               |
+-----------------------------+---------------------------------+---------------+
| core area                   | (``A_cells`` + 8,848) / 0.63    | 34,957 um2    |
+-----------------------------+---------------------------------+---------------+
| width                       | sqrt(1.5 x core area), on the   | 228.96 um     |
|                             | placement grid                  |               |
+-----------------------------+---------------------------------+---------------+
| height                      | width / 1.5, in whole 0.27 um   | 152.82 um     |
|                             | rows                            | (566 rows)    |
+-----------------------------+---------------------------------+---------------+
| die                         | core plus 1.08 um on each side  | 231.12 x      |
|                             |                                 | 154.98 um     |
+-----------------------------+---------------------------------+---------------+

The first synthesis at four lanes gave 80,777 cells and 13,175 um2 of
standard cells, so ``LANES`` stays 4 (two lanes gave 62,080 cells). The
outline above is fixed from then on; the layout scripts hold it as one
figure in the flow settings.

Columns west to east
--------------------

::

   +----+----+----+----+----+----+----+------------+-------+----+----+----+
   |    | LB |    | LB |    | LB |    | lane 0     |       |    | RB |    |
   | in | LB | ch | LB | ch | LB | ch | lane 1     | ACC   | ch | RB | out|
   |    | LB |    | LB |    | KS |    | lane 2     | ACC   |    |    |    |
   |    |    |    |    |    |    |    | lane 3     |       |    |    |    |
   |    +-------------------------------------------------------------+    |
   |    |  south band: sequencer, APB side, crossings, test           |    |
   +----+----+----+----+----+----+----+------------+-------+----+----+----+

+-------------+--------+-------------------------------------------------------+
| region      | width  | contents                                              |
+=============+========+=======================================================+
| west strip  | >= 14  | port buffers and input registers                      |
+-------------+--------+-------------------------------------------------------+
| columns 1-3 | 3 x    | three line-buffer banks each, column 3 two and the    |
|             | 16.72  | kernel bank, mirrored (FN) so their pins face east    |
+-------------+--------+-------------------------------------------------------+
| channels    | 3 x    | bank registers and the first transpose stage, east of |
| 1-3         | >= 14  | each column                                           |
+-------------+--------+-------------------------------------------------------+
| lanes       | 44.2   | four horizontal stripes, 30.8 um each                 |
+-------------+--------+-------------------------------------------------------+
| accumulator | 16.72  | two columns of two banks back to back, the west       |
| banks       |        | column N (pins to the lanes), the east column FN      |
+-------------+--------+-------------------------------------------------------+
| channel 4   | >= 14  | east accumulators' adders, result-bank registers      |
+-------------+--------+-------------------------------------------------------+
| result      | 16.72  | two banks, N, pins facing channel 4                   |
| banks       |        |                                                       |
+-------------+--------+-------------------------------------------------------+
| east strip  | >= 14  | output FIFO and port registers                        |
+-------------+--------+-------------------------------------------------------+

Widths are in um at the planned outline, and the lanes take what is left. Any
row segment narrower than 14 um beside a macro gets no tap cells in ASAP7, so
every strip or channel that holds logic is at least 14 um wide, and narrower
gaps get placement blockages. The channels are wider than their own logic,
and the placer spreads the transpose stage and the lanes' staging into them.

The west strip exists for the pins. The 259 west pins need about 25 um of
edge at two M4 tracks (96 nm) each, but with the first column flush with the
west edge, the macros' M1 to M4 blockage would leave only the 15 um below
the column, about 12 um after its halo. The strip frees the whole 141 um
edge, and the pins are spread over it on M4 and M6.

North to south
--------------

A line-buffer column is 3 x 42.0 = 126.0 um, which leaves 15.2 um below it,
just above the tap limit. The four accumulator banks stacked at the lanes'
pitch would take 4 x 33.6 = 134.4 um and leave 6.8 um, too little for any
logic row below them. They therefore stand two by two, 67.2 um high,
centred on the lanes, so the lane pitch is not tied to the bank height.

The south band is at least 18 um high east of the line-buffer columns and
continues under them at 15.2 um. It holds the sequencer, the APB side, the
crossings and the test logic by the south pins. At the planned outline it
gives about 2,150 um2 east of the columns, and the first placement shows
whether that holds the control logic at the band's utilization. Macros keep
orientation N or FN, never a 90-degree turn. Final positions come from the
first placement and are written into the floorplan script, which finds the
macros by instance name.

Pins
----

+--------+---------------------------------------------+-------+-------------+
| edge   | ports                                       | pins  | layers      |
+========+=============================================+=======+=============+
| west   | ``s_axis_*``                                | 259   | M4, M6      |
+--------+---------------------------------------------+-------+-------------+
| east   | ``m_axis_*``                                | 260   | M4, M6      |
+--------+---------------------------------------------+-------+-------------+
| south  | clocks, resets, APB, ``irq``, test          | 120   | M5          |
+--------+---------------------------------------------+-------+-------------+
| north  | none                                        | 0     |             |
+--------+---------------------------------------------+-------+-------------+

West and east pins are spread evenly over the whole edge in bit order. The
south pins are grouped by interface near the middle of the south band.

Routing layers
--------------

Signals route on M1 to M7 (``routing.top_layer = M7``). M8 and M9 carry
power only. A third of the M7 tracks belong to the NPU top, which runs its
own buses over the block: 64 of every 192 tracks, 1,195 of the 3,611 across
the die. M7 runs north to south, and the reserved tracks form evenly spaced
bands of whole tracks. The M7 part of the power grid repeats every 192 M7
tracks (12.288 um), with the M7 straps and the M6-to-M8 via stacks between
the bands, so each period keeps the same share of M7 for signals and for
the top.

The reservation appears in two forms:

- While the block itself routes, the bands are M7 routing blockages, so
  the block's own wires use only the other two thirds.
- The LEF handed to the NPU top leaves the bands open and obstructs the rest
  of M7. The top's router then sees exactly the tracks it may use and keeps
  off the block's M7 wires.

Power grid
----------

The grid runs from M1 to M9:

- M1 and M2 rails along the 0.27 um rows
- M5 (vertical) straps 0.216 um wide and M6 (horizontal) straps 0.288 um
  wide, a ``VDD`` and ``VSS`` pair every 2.16 um on each layer, which also
  give every macro several straps of each net over its M4 supply rails
- M7 straps 0.544 um wide (the widest the kit allows) in pairs every
  12.288 um, outside the reserved bands
- M8 (horizontal) and M9 (vertical) straps over the whole block, 0.496 um
  wide and 0.04 um apart in ``VDD`` and ``VSS`` pairs every 1.072 um, so that
  each net covers 46% of both layers

The M9 straps are the block's supply pins (``VDD``, ``VSS``). Static IR
drop must stay within 3% of the supply on each rail, and this level, the only
one in the project, takes the whole limit. It covers the path from the M9
straps under the top's bump pads down to every cell and macro pin. The bump,
the package and any metal of the top between a bump and the block's straps
come on top of it.

Feeding every M9 strap along its length would show well under 1% and say
little, so the analysis feeds each net only under bumps placed like the NPU
top's. Until the NPU top gives its bump map, we assume for each net a square
grid of bumps 100 um apart, with ``VSS`` offset from ``VDD`` by half a pitch
in both directions. Each bump lands on the M9 straps under a 20 um square
pad, and the analysis feeds each strap of the bump's net under the pad at
points 2 um apart. The grid's phase against the block differs from one
instance to the next. At the worst phases only two bumps of a net land on
the block, in one row, and its far corners lie more than 120 um from both.
Spreading from those two bumps sets most of the drop, because M8 and M9 have
0.4 ohm a square and their straps cannot be wider than 0.5 um at this
spacing. The grid above is therefore denser on M5 and M6 than the kit's
stock grid. The sign-off configuration feeds the block at the worst phase
found, and the run record gives the drop at every phase examined.

Cell power comes from the workload run's activity. The macros are counted at
no less than 3 mW for each 256x64 macro (33 mW for eleven) and 2 mW for each
128x64 macro (8 mW for four). These figures are estimates on abstract models.
The Liberty views already give about 3 mW for a 256x64 bank that is clocked
every cycle, so ``power.macro_mw`` adds only the amount by which the
workload's Liberty power falls short of these figures. In the workload run
every 256x64 macro draws 3.09 to 3.12 mW and every 128x64 macro 6.08 mW, so
nothing is added.

Clock trees
-----------

``clk`` and ``pclk`` enter on the south edge. The core tree reaches every
core register, the west and east port registers included. The APB tree
serves only the APB side in the south band. The latency to the port
registers counts against the port budgets above, so the tree's insertion
delay at the west and east edges is part of the 472 ps and 522 ps.

The macros are no sinks of the tree builder, which would give them a tree
of their own, clocked well before the registers they talk to. Their clock
pins are taken off before the tree is built. Afterwards each macro gets its
own buffer beside its pins, fed from the net that drives the nearest leaf
buffer of the register tree, so a macro sits one buffer below the branch
point of the registers around it. That buffer and the macro's 25 fF clock
pin put the macros after the registers. In route-6 the 19 macro clock pins
come 10.4 to 46.0 ps after the registers' mean latency of 328.4 ps at SS,
and 3.7 to 26.9 ps after 194.2 ps at FF. The latest is line-buffer bank 0
at +46.0 ps, and the register files come about 40 ps after the mean at SS.

We keep this late clock because every path through a macro meets at both
corners, and the one setup check that it brings closer keeps more slack than
the block's worst path. The table gives the worst slack of each kind of path
in route-6, with the flow's extracted timing, 5% OCV and the uncertainties.

+----------------------------------------------+----------+---------+----------+---------+
| paths (ps)                                   | setup SS | hold SS | setup FF | hold FF |
+==============================================+==========+=========+==========+=========+
| registers to SRAMs (address, data, enables)  | 111.5    | 92.6    | 478.1    | 9.8     |
+----------------------------------------------+----------+---------+----------+---------+
| registers to register files, write side      | 251.2    | 105.3   | 556.6    | 21.8    |
+----------------------------------------------+----------+---------+----------+---------+
| registers to register files, read address    | 175.9    | 164.3   | 517.8    | 40.4    |
| and enable                                   |          |         |          |         |
+----------------------------------------------+----------+---------+----------+---------+
| SRAMs to registers (reads)                   | 232.0    | 147.9   | 438.2    | 164.8   |
+----------------------------------------------+----------+---------+----------+---------+
| register files to the accumulators' A1       | 30.9     | 179.8   | 287.3    | 192.3   |
| registers (reads)                            |          |         |          |         |
+----------------------------------------------+----------+---------+----------+---------+
| forwarding loop, S back to S                 | 49.4     | 114.2   | 420.3    | 54.8    |
+----------------------------------------------+----------+---------+----------+---------+

A macro clocked late gives its writes setup slack and takes hold slack from
them, and does the reverse on its reads, by about its lateness plus the 5%
derate. Moved to the mean, the register files would give their read into the
A1 alignment-shift registers about 72 ps at SS instead of 30.9 ps, and their
writes about 46 ps of hold at FF instead of 21.8 ps, while the SRAM writes
would fall from 111.5 to about 97 ps of setup. These are estimates from each
path's own macro latency, without a new tree or repair. The register-file
read is that one setup check, and it keeps more than the block's worst path
(14.8 ps at SS, into the rounding register of accumulator 2, with no macro
on it). The writes' hold is paid in repair buffers. There are 889 of them
before 339 of the 814 SRAM inputs and 366 before 106 of the 544
register-file write inputs. Most of what they cover is the macros' own hold
time of 50 ps, and the late clock adds about 5 to 27 ps to it at FF. The
forwarding loop has no macro on it, and its launching and capturing
registers share their branch of the tree, so the macros' latency neither
gives to the loop nor takes from it.

The tree is held to this shape at SS and at FF. Every west and east port
register must lie within 20 ps of the registers' mean latency, because the
port budgets count from that mean. Every macro clock pin must lie between
20 ps before and 60 ps after it. At 60 ps after the mean the register-file
read would keep about 10 ps at SS, and a macro before the mean by more than
20 ps has most likely lost its place on the register tree. The clock report
of each stage (``clocks.rpt``) lists every macro clock pin against the mean,
and ``scripts/check_layout.py`` fails a stage that leaves these limits.


Test and clock gating
=====================

The design has full scan with 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``). Each chain stays within one clock domain, so no lockup
latches are needed. The APB domain has its own chain and the core flops are
balanced over the other 15. No chain ends on a synchronizer's first stage,
so that stage drives only its second flop. Shift runs at 10 ns on both
clocks. ``scan_out`` is ``test_mode & chain_out``, which keeps it constant
in functional mode with no timing exception. The RTL ties ``chain_out`` to 0,
and the flow replaces flops by scan flops and stitches the chains by
location after the first global placement.

Every register bank with an enable sits behind ``dwb_clock_gate``. Its
enable includes ``~reset_n``, and its test enable is ``scan_en``, so every
flop shifts. In shift mode the SRAM wrappers hold their enables off, so
shifting never writes a macro.


Verification
============

The reference model implements this specification bit for bit, including
both schedules, so it reproduces every rounding. The self-checking testbench
is written from this specification and Leven-DWB interface by an engineer
other than the RTL's author. It compares every output beat, every register
read and the drained accumulator contents with the model.

+--------------+----------------------------------------------------------------+
| run          | covers                                                         |
+==============+================================================================+
| workload     | back-to-back zero-padded 32x32x16 tiles in both modes at four  |
|              | lanes, output always ready, the figures below, the count of    |
|              | each same-address distance, activity for power                 |
+--------------+----------------------------------------------------------------+
| forwarding   | bubbles forced at dW block boundaries, same-address distances  |
|              | 1 to 6 with and without bubbles                                |
+--------------+----------------------------------------------------------------+
| dw_shapes    | dW tiles with W of 28, 4 and 10 (even block count), odd block  |
|              | counts, H mod 3 of 1 and 2, every group change, back-to-back   |
|              | tiles on one slot, a drain right after the last update         |
+--------------+----------------------------------------------------------------+
| specials     | all-0x3FFF and all-0x3FF8 windows of both signs, NaN,          |
|              | infinities of one and both signs, infinity times zero,         |
|              | subnormal inputs, overflow, flush, rounding ties, in both      |
|              | modes                                                          |
+--------------+----------------------------------------------------------------+
| halo_map     | a 40x40 map cut into halo tiles in both modes, compared with   |
|              | the model on the whole map                                     |
+--------------+----------------------------------------------------------------+
| reset        | each reset alone and both together at their minimum lengths,   |
|              | from a random start, mid-traffic and in every cycle of a       |
|              | command transfer, with an access in the first cycle after each |
|              | reset                                                          |
+--------------+----------------------------------------------------------------+
| backpressure | random ``m_axis_tready`` gaps in dX and during a clearing      |
|              | drain, random ``s_axis_tvalid`` gaps, full write queues        |
+--------------+----------------------------------------------------------------+
| small_tiles  | dX tiles with W of 1 to 4 and H of 1, slot changes between     |
|              | back-to-back tiles, a kernel load behind a dX tile on its slot |
+--------------+----------------------------------------------------------------+
| errors       | invalid descriptors, doorbells to a full queue and during a    |
|              | core reset, early and late tlast, W1C and interrupt behaviour  |
+--------------+----------------------------------------------------------------+
| random       | random job sequences, shapes, halos and stalls (seeds 1 and 2) |
+--------------+----------------------------------------------------------------+
| model_cases  | the worked examples of this specification and the model's      |
|              | directed numeric cases in ``tests/cases/``                     |
+--------------+----------------------------------------------------------------+

The workload run prints three figures:

- ``FIGURE dx_tile_cycles N`` and ``FIGURE dw_tile_cycles N``, the
  steady-state cycles per zero-padded 32x32x16 tile at four lanes with
  ``m_axis_tready`` always high. N is the mean distance between the done
  events of consecutive tiles over at least three back-to-back tiles after
  the first. The goal is at most 4,400 for each.
- ``FIGURE acc_back_to_back N``, the number of accumulator updates whose
  word and half equal those of the same bank's update in the previous
  cycle. The goal is at least 1, which shows that such updates run at one
  a cycle with no stall.

Sign-off adds gate-level simulation of the netlists from random and all-ones
start states. Our own scripts add a scan shift simulation through every
chain, a short four-state simulation in which no control output is unknown
after reset, and a report of the accumulator loop's setup and hold slack at
SS and FF. CI runs a script that holds the placed design to this floorplan
(utilization, keep-outs, pin sides, macro orientation, chains and routing
layers).


Release 1.1 by functional ECO
=============================

Release 1.1 adds the ``STALLS`` register and reads version 0x02 in ``ID``
(Leven-DWB interface, section Job span and stall counts). Release 1.0's RTL
and scripts stay as they are, so that ``make`` still builds its database.
The change is an ECO on that database. The RTL and testbench changes are
patches in ``eco/``, applied to a copy in the build folder.

Logic
-----

A new unit, ``dwb_stall_count``, sits beside the sequencer in the core
domain. The counts must cover exactly the edges that the sequencer's cycle
counter covers, which are the edges at which the oldest entry is valid and
not popped. The port terms arrive late (``s_axis_tvalid`` with 410 ps of
input delay on the west edge, ``m_axis_tready`` with 360 ps on the east), so
each one is registered first and counted one edge later.

+------------------+-----------------------------------------------------------+
| flop             | loaded at every edge with                                 |
+==================+===========================================================+
| ``input_idle``   | ``s_axis_tready & ~s_axis_tvalid & head_input_owed``      |
+------------------+-----------------------------------------------------------+
| ``output_held``  | ``m_axis_tvalid & ~m_axis_tready``                        |
+------------------+-----------------------------------------------------------+
| ``span``         | oldest entry valid and not popped (the cycle counter's    |
|                  | own increment condition, without its saturation)          |
+------------------+-----------------------------------------------------------+
| ``input_wait``   | 0 when ``job_done``, else +1 when ``span`` and            |
| (16 bits)        | ``input_idle``, held at 0xFFFF                            |
+------------------+-----------------------------------------------------------+
| ``output_wait``  | the same with ``output_held``                             |
| (16 bits)        |                                                           |
+------------------+-----------------------------------------------------------+

``job_done`` is the pop delayed by one edge, so at the edge where it is high
the counters hold every term of the span and none of the pop edge. The
crossing's collect register loads them at that edge, beside the cycle
count. ``head_input_owed`` comes from the input stream: the beats still owed
by all queued jobs exceed the beat count of the younger entry, where that
entry is valid and its count has been added. Jobs take their beats in queue
order, so the younger job has received none while the oldest still owes
any. The valid term matters for one cycle after each pop, when the freed
entry's count is still marked as added.

From there the counts follow ``LAST_CYCLES`` through every stage of the
command crossing, each stage on the clock gate that already loads the cycle
count: collect (``job_done``), status payload (``send``), the APB report
register (``status_capture``) and the register itself (``report_valid``).
The 32 status bits cross under the same four-phase request as
``status_cycles`` and are listed with it as a qualified crossing. The read
multiplexer of ``apb_prdata`` gains address 0x024, and ``ID_VERSION``
becomes 0x02. The change adds 163 flops: 3 term flops and 32 counter flops
on ``clk``, 32 collect and 32 status flops behind their clock gates, and 32
report and 32 register flops in the APB domain. Every one resets or loads
exactly as the cycle count beside it does.

ECO flow
--------

No tool computes a functional patch, so the ECO script works register by
register. The patched RTL is synthesized with the same script as release
1.0, and its netlist is the reference for equivalence. A script compares it
with release 1.0's synthesized netlist. A register is changed when it is new
or when the logic cone in front of it differs. For each changed register,
its cone is copied from the new netlist into release 1.0's final database,
back to registers, ports, macros and clock gates, which keep their names.
Where a cone starts at an input port, it joins the net after the port's
input buffer, as every other load of that port does. Gates of the old cones
that no longer drive anything are removed.

New flops are placed as scan flops. A new flop whose data comes from a port
(``input_idle`` and ``output_held``) is placed beside the logic at that port,
so that it stays a port register within the tree's 20 ps. Every other new
cell starts at the mean of the pins that it connects to. All are then
legalized with every start cell locked, so no start cell moves.

New flops within about 20 um of each other and on one clock are grouped,
16 at most. On the ungated core clock each group takes a copy of the
nearest leaf buffer, driven from the same net as the original, so its
latency matches that leaf's and the existing leaves keep their loads. On
the four gated clocks of the change the leaf buffer hangs directly on the
clock gate, where a second large buffer would slow the gate's own flops,
and a copied gate would be a clock gate that the RTL lacks. A group there
joins the existing leaf while its fanout stays within 32, and otherwise
takes a copy of the smallest tree buffer on the gate's output.

Each new flop joins the existing chain of its own domain, right after a
flop of that domain near it. The APB flops join the APB chain, and the core
flops go to the shortest of the nearby core chains, so the chains stay
balanced. Synchronizer flops are passed over, so no new flop sits between
the two stages of a synchronizer or on a first stage's output.

The nets whose pins changed lose their wiring, and incremental global and
detailed routing builds them again. The copied APB read logic loses the
hold buffers that release 1.0 had on the ``apb_paddr`` paths, and the new
flops' scan enables load their neighbours' enable nets, so after the first
route the stage repairs slew, fanout, setup and hold on the new logic
alone, with every start cell and every net that reaches no new cell kept
as it is, and routes the repaired nets again.
The fill cells then go back in. The stage is ``eco-1.1`` and has its own
folder, ``build/dwb/eco-1.1``.

Targets
-------

The targets follow from the synthesized patch, 445 gates and 163 flops, and
are held by the sign-off configuration of release 1.1. Dead gates are the
read-data multiplexer of release 1.0, which the copied cones replace.

+---------------------------+----------+---------------------------------------------+
| figure                    | target   | made of                                     |
+===========================+==========+=============================================+
| cells added               | 1,300    | 608 of the patch, 285 spare cells, up to 30 |
|                           | at most  | copied clock drivers and up to 377 repair   |
|                           |          | buffers                                     |
+---------------------------+----------+---------------------------------------------+
| start cells removed       | 150      | dead gates of the old read-data cones, each |
|                           | at most  | one listed in the configuration             |
+---------------------------+----------+---------------------------------------------+
| start cells moved         | 0        |                                             |
+---------------------------+----------+---------------------------------------------+
| start cells resized       | 0        |                                             |
+---------------------------+----------+---------------------------------------------+
| nets rerouted             | 2,000    | the patch's nets, the rewired scan links    |
|                           | at most  | and clock leaves, and the repaired nets     |
+---------------------------+----------+---------------------------------------------+
| setup and hold            | 0 ps or  | every mode, at SS and FF, on the extracted  |
|                           | more     | layout, as for release 1.0                  |
+---------------------------+----------+---------------------------------------------+

Spare cells
-----------

Release 1.0 has no spare cells. Release 1.1 places islands of them over the
core, so that a later fix can be made in metal only. An island holds two
scan flops (``SDFHx1``), four NAND2, four NOR2, four inverters, one AO22 and
two buffers, all of drive 1 or 2, and two tie-low cells that hold every
spare input at 0, each with at most 17 loads. The kit has no two-input mux,
so the AO22 with one of the inverters on its select stands in for one.
Spare outputs are left open. The islands sit on a grid of 5 columns by 3
rows at the centers of the core's 15 parts, 45.8 um by 50.9 um apart. Eight
of the points fall on a macro or its halo, and those islands go to the
nearest free rows. The largest straight-line distance from a standard cell
to a spare cell is then about 36 um. Spare cells are placed with every other
cell locked, so no start cell moves. They carry ``dont_touch`` so that
repair never resizes or removes them, and their inputs are constant, so
timing never sees a path through them. Spare flops are left off the clock
tree and off the scan chains, and the scan check of the routed netlist
allows exactly these flops off the chains.

Release 1.2 by metal-only ECO
=============================

Release 1.2 adds bit 2 of ``IRQ_STATUS`` and ``IRQ_ENABLE`` (long stall)
and reads version 0x03 in ``ID`` (Leven-DWB interface, section Long stall).
Release 1.1's base layers are taken as fixed, as they are once a chip's base
masks are made, so the change is made in metal only, on the spare islands
that release 1.1 placed. No cell is added, removed, moved or resized, fill
and tie cells included. A spare cell takes logic by having its tie wires cut
and its pins wired in metal. The RTL and testbench changes are patches in
``eco/`` on top of release 1.1's, and the patched copy is synthesized as
before. Its netlist is the reference for equivalence.

Logic
-----

The change adds two flops in the APB domain and changes the next state of
three existing ones: ``irq``, and bits 2 and 8 of ``apb_prdata``. We map it
by hand onto the spare kinds (``eco/spares-1.2.map``), since an island holds
only NAND2, NOR2, inverters, one AO22, two buffers and two scan flops, and
every spare flop has only ``QN``. Every register resets through its data
input, as the registers beside it do, and an AO22 with both inputs of a
pair tied together serves as a two-input OR where one is short.

+---------------------------+---------------------------------------------------+-------------------------+
| signal                    | logic                                             | spare cells             |
+===========================+===================================================+=========================+
| long stall                | OR of ``report_stalls[15:12]`` and ``[31:28]``,   | 5 NAND2, 2 NOR2, 2 INV, |
|                           | from the eight flops' ``QN``; bits 28, 29 and 31  | 1 buffer                |
|                           | are joined in island 1_0 and a buffer carries the |                         |
|                           | result                                            |                         |
+---------------------------+---------------------------------------------------+-------------------------+
| ``irq_status[2]``         | ``reset_n & bit & ~clear | reset_n & report_valid | 1 flop, 1 AO22, 2 NAND2,|
|                           | & long stall``, ``clear`` the write of 1 to bit 2 | 2 NOR2, 1 INV           |
|                           | at 0x018                                          |                         |
+---------------------------+---------------------------------------------------+-------------------------+
| ``irq_enable[2]``         | ``enable_write ? reset_n & pwdata[2] : reset_n &  | 1 flop, 1 AO22, 1 NOR2  |
|                           | bit``                                             |                         |
+---------------------------+---------------------------------------------------+-------------------------+
| ``irq``                   | old next state, or both new next states           | 2 NAND2, 1 INV          |
+---------------------------+---------------------------------------------------+-------------------------+
| ``apb_prdata[2]``         | old next state, or bit 2 of the register at       | 1 AO22, 1 NOR2, 2 INV   |
|                           | 0x018 or 0x014                                    |                         |
+---------------------------+---------------------------------------------------+-------------------------+
| ``apb_prdata[8]``         | old next state, or ``reset_n`` and address 0x000  | 2 NOR2, 1 INV           |
+---------------------------+---------------------------------------------------+-------------------------+

That is 28 gates, a buffer and 2 flops. Where the database already has a
net with the needed value, the patch taps it. A script
(``scripts/eco_spare_map.py``) finds each tap by its function: it simulates
release 1.1's routed netlist over random register and port values, with
half the addresses taken from the register map and a quarter of them with
one bit flipped, so that decodes and write strobes are frequent and a
decode that ignores a bit is told apart. The taps are the APB reset, the
write access, ``apb_pwdata[2]`` with the reset, the write strobe of
``IRQ_ENABLE`` in both polarities, the decodes of 0x018 (true), 0x014 and
0x000 (inverted), and the ``QN`` of ``report_valid`` and of the eight stall
bits. The write strobe of ``IRQ_STATUS`` has no net of its own, so a NAND2
and an inverter make it from the write access and the 0x018 decode. The
same script then simulates the patched netlist against the netlist of the
patched RTL at every register, clock-gate, macro and output endpoint,
28,546 of them, and stops on any difference.

Spare cells
-----------

The APB registers sit in the south-west corner, between 16 and 26 um east
and under 6 um north, and the payload's stall bits between 36 and 64 um
east and under 16 um north. The nearest islands are 0_0 (18 to 26 um east,
22 um north), 1_0 (69 to 75 um east, 23 to 30 um north) and 0_1 (14 um
east, 78 um north), 45 to 55 um apart. Each spare has drive 1 and reaches
about 40 um of wire within the constraints' 200 ps slew at SS, against
0.25 to 0.3 fF a micron of extracted wire; a spare buffer reaches about
twice that.

The script estimates the load and slew of every net that gains a pin from
release 1.1's extracted parasitics, the added wire and the Liberty tables,
and chooses the spare of each gate by a search over moves and swaps that
lowers the estimated slew above 120 ps and the added wire. Island 0_0
takes the read-data and ``irq`` terms and the enable bit, island 1_0 the
stall bits 28, 29 and 31, the rest of the long-stall tree and the status
bit, and island 0_1 the read multiplexer of bit 2 and two more gates. One
inverter comes from island 1_1.

+-----------+------------------------------------------+----------------------+
| island    | used                                     | spare cells left     |
+===========+==========================================+======================+
| 0_0       | 1 flop, 3 NAND2, 4 NOR2, 3 INV, 1 AO22,  | 1 flop, 1 NAND2,     |
|           | 1 buffer                                 | 1 INV, 1 buffer      |
+-----------+------------------------------------------+----------------------+
| 1_0       | 1 flop, 4 NAND2, 4 NOR2, 2 INV, 1 AO22,  | 1 flop, 2 INV,       |
|           | 1 buffer                                 | 1 buffer             |
+-----------+------------------------------------------+----------------------+
| 0_1       | 2 NAND2, 1 INV, 1 AO22                   | 13                   |
+-----------+------------------------------------------+----------------------+
| 1_1       | 1 INV                                    | 16                   |
+-----------+------------------------------------------+----------------------+
| the other | none                                     | 17 each              |
| eleven    |                                          |                      |
+-----------+------------------------------------------+----------------------+

The longest new connection joins islands 1_0 and 0_1 (the kept status bit
to the read multiplexer), 106 um of half-perimeter. The islands near the
APB corner hold too few cells of the right kinds for this change, so
several new nets cross between islands on drive-1 cells, and the slew limit
is not met there (see Release 1.2 result below).

Flops, clock and scan
---------------------

Each spare flop takes its clock from the nearest leaf of ``pclk`` that is
not gated. ``irq_enable[2]`` sits in island 0_0 on ``clknet_leaf_5_pclk``,
and ``irq_status[2]`` in island 1_0 on ``clknet_leaf_6_pclk``, the leaf of
``irq_status[1]``. The stage reports the clock arrival at the new flops and
at the registers beside them. Each spare flop joins the APB scan chain
after the nearest APB flop that is not part of a synchronizer: its scan
input takes the link that entered the next flop, its ``QN`` drives that
flop's scan input, and its scan enable joins the next flop's enable net.
The APB chain grows from 258 to 260 flops, and the scan check's list of
flops off the chains shrinks from 30 to the 28 spare flops left.

Hold at FF
----------

Release 1.1's sign-off times one path below +6.8 ps hold at FF, in both
modes: the scan link into ``u_cmd_cdc.u_core.status_cycles[13]``, at +3.4
ps. It gets a spare buffer from island 0_0 in front of its scan input. The
next ones, two address inputs of a line-buffer macro at +6.8 ps and the
links into ``collect_cycles[12]`` and ``[13]`` at +7.0 and +7.1 ps, are at
or above the bar and are left as they are.

Routing
-------

Only the nets that gain or lose a pin lose their wiring, 64 of them, the
tie nets of the used spares among them. The router may move wires that it
did not route to make way for new ones, so the changed nets are routed in
a scratch copy of the layout in which every other net is a fixed net of
shapes, and their wiring is then spliced into the patched DEF. Global
routing there holds back nine tenths of M2 and M3, so that the new wires
run on M4 to M7 and the lower layers serve the pins, and keeps out of the
reserved M7 bands. In that copy every clock wire on M4 and above is
widened by a track on each side, so that no new wire runs beside it. Without
that, the first routing ran two new nets beside core clock trunks on M6,
whose coupling made a group of west input registers 2.5 ps later and their
skew 20.2 ps from the mean, over the layout check's 20 ps. The last session
reads the spliced DEF, checks it for
opens and routing rule faults, stops on any, and sets ``dont_touch`` on the
spare cells again, which the DEF does not carry. The stage is ``eco-1.2``
and has its own folder, ``build/dwb/eco-1.2``.

Note that the layout's own timing sees the APB reset through the reset
synchronizer's test bypass, which its constraints leave free, and times
those paths against the reset's 909 ps bound. Sign-off holds
``test_mode`` at 0 in the functional mode and bounds the reset at 10 ns in
shift mode, so those figures are the layout's alone.

Targets
-------

These targets were set before the first run of the ``eco-1.2`` stage, from
the first gate map, which changed 67 nets, and the sign-off configuration
of release 1.2 holds them. The final map changes 64.

+---------------------------+----------+---------------------------------------------+
| figure                    | target   | made of                                     |
+===========================+==========+=============================================+
| cells added, removed,     | 0        | a metal-only change                         |
| moved and resized         |          |                                             |
+---------------------------+----------+---------------------------------------------+
| nets rerouted             | 70       | the 67 nets that gain or lose a pin         |
|                           | at most  |                                             |
+---------------------------+----------+---------------------------------------------+
| base layers               | as       | same cells in the same places, fill too,    |
|                           | release  | and no change on M8, M9 or the vias between |
|                           | 1.1      | them                                        |
+---------------------------+----------+---------------------------------------------+
| hold at FF                | +6.8 ps  | release 1.0's figure, every mode            |
|                           | or more  |                                             |
+---------------------------+----------+---------------------------------------------+
| setup and other hold      | 0 ps or  | every mode, at SS, TT and FF, on the        |
|                           | more     | extracted layout                            |
+---------------------------+----------+---------------------------------------------+

Release 1.2 result
------------------

Every target above is met, but the change does not meet the timing
constraints' 200 ps slew limit at SS on the nets between islands, 62 pins
over and worst 317 ps (``runs/eco_1_2.rst``). Three mappings
were tried: the nearest island for each gate, the same with the new wires
held to upper layers and wider spacing, and the final map with its logic
rebuilt for the islands and its cells chosen by estimated slew. The spare
islands of release 1.1 therefore serve a change of a few gates near any
cell, as planned, but not one of about 30 gates in one corner. A later
release that expects such changes needs more spare cells near the APB
registers, or spare buffers of higher drive, which are base-layer changes.

Release 1.3 by base-layer ECO
=============================

Release 1.3 makes release 1.2's change again, with new cells placed where
the logic needs them, so that the long-stall interrupt reaches a layout that
meets every limit. The function is release 1.2's (Leven-DWB interface,
section Long stall), and ``ID`` reads version 0x04, so that each release's
layout reads its own version. Release 1.2's spare islands held too few
cells near the APB registers, and three mappings onto them missed the slew
limit, so the base masks are made again. The ECO starts from release 1.1's
final database (the ``eco-1.1`` stage), the last signed-off base. Release
1.2's wiring is not carried over, so the 31 spares that it used are spare
again and untouched.

The RTL and testbench patches of release 1.3 sit on top of release 1.2's
(``eco/rtl-1.3.patch`` and ``eco/tb-1.3.patch`` after the four earlier
patches). The function is release 1.2's, so stacking keeps one description
of it, and release 1.3's own patches hold only the version and the bench's
changes. Release 1.2's patches stay as they are.

Logic
-----

The patch comes from ``scripts/eco_cones.py``, as for release 1.1, with
release 1.1's synthesized netlist as the base and the netlist of the
patched RTL as the new one. A trial on release 1.2's netlist gave 3 changed
endpoints (the data inputs of ``irq``, ``apb_prdata[2]`` and
``apb_prdata[8]``), 2 new flops (``irq_status[2]`` and ``irq_enable[2]``)
and 76 gates in their cones. With version 0x04 against release 1.1's 0x02,
bits 9 and 10 of ``apb_prdata`` change in place of bit 8, and the patch of
release 1.3's netlist has 4 changed endpoints, the 2 flops and 90 gates.
Gates of the old cones that no longer drive anything are removed, and the
sign-off configuration lists each one.

Synthesis gives each cone its own inverter of a shared signal. The trial
patch hung three new inverters on the APB reset's bypass net, which runs
90 um along the south edge from a start cell that may not be resized and
already has the block's largest slew at TT and FF. New inverters or buffers
with the same input are therefore merged into one, so that an existing net
gains one pin for them. Where a cone starts at an APB input, it joins the
net after the port's buffers. On ``apb_psel`` and ``apb_pwdata[2:0]`` that
is after a hold buffer and an input buffer, so the new loads follow the
chain of single-load buffers to its end.

Placement
---------

The APB registers lie between 12 and 41 um east, all but three under 8 um
north, and the stall bits of the report register, which feed the
long-stall term, between 36 and 64 um east and under 16 um north. Each new
cell starts at the mean of the pins that it connects to, and the two new
flops start beside the gates that drive their data. All are legalized with
every start cell locked, so no existing cell moves or changes size. The fill
cells are taken out first and put back last. Note that once the fill is
out, no row gap between 26 and 46 um east and under 16 um north is as wide
as a scan flop (1.35 um), so the new flops land 13 to 20 um from the
registers beside them.

Every other wire is held, so a new cell must also leave its pins reachable
under the M2 wires that already run above its row. A first run put new
cells in any free gap and left 73 routing faults: scan flops, whose pins
carry M2, shorted with wires above them, and pins beside held wires broke
the end-of-line rules. New cells therefore take only gaps with at most two
M2 wires above them, and flops only gaps with none. ``scripts/eco_sites.py``
finds those gaps in release 1.1's layout, and the legalizer sees the
others as blockages, for the other cells first and then for the flops.
With at most one wire the first route was clean, but near the APB corner
such gaps are so few that cells landed up to 33 um from their start, and
buffers that were meant to stand beside their drivers landed 13 to 25 um
away. With two, a few cells still meet a fault, and each later round moves
the new cells within half a micron of a fault to another gap and closes
their old one to them.

Where an existing net's new loads start more than 12 um from its driver, a
new ``BUFx4`` beside the driver takes them before anything is legalized,
so these buffers get the gaps nearest the start cells that they serve.

Each existing net that gains a pin is listed in the stage's reports with
its driver and its added pins, and after routing with its worst slew at SS.
Sizes and buffers are
set from the routed and extracted layout, not from estimates. A first try
repaired the new connections after placement with the timer's own repair,
which on the APB reset's bypass net put the three existing loads behind a
new buffer, so that a net of release 1.1 that the change never touched
rose to 208 ps at SS. The stage therefore routes the change, extracts it,
and mends each net over 180 ps at SS at its driver, in three rounds, each
routed and checked again. A new gate is sized up. A start cell, whose size
is frozen, or a flop gets a new ``BUFx4`` beside it that takes the new
loads alone, so its existing loads keep their wire. Where a start cell is
slow only because its input slowed, the input's net sheds its new loads in
the same way. The same rounds put a hold buffer in front of each pin under
+8.5 ps of hold at FF in either mode, a new scan link included.

Clock and scan
--------------

Each new flop joins the ``pclk`` leaf nearest to its legal place that
hangs on no clock gate, within the fanout limit of 32. Every endpoint of the
APB leaves near the corner has at least +21 ps of hold at FF, so the leaves'
different latencies leave room. The leaf net gains a pin and is routed
again with the tree's double-spacing rule. Each new flop joins the APB scan
chain after the APB flop nearest to its legal place that is not part of a
synchronizer, as in release 1.1, so the APB chain grows from 258 to 260
flops.

Hold at FF
----------

Release 1.1's sign-off times one path below +6.8 ps of hold at FF, in both
modes: the scan link into ``u_cmd_cdc.u_core.status_cycles[13]``, at +3.4 ps.
It gets a new buffer (``BUFx2``) placed beside the flop, in front of its
scan input. The links into ``collect_cycles[12]`` and ``[13]``, at +7.0 and
+7.1 ps, sit 4 to 5 um from it, on a clock leaf whose wires below M4 have
no free track, so they get a buffer each as well. The address inputs 6 and
0 of a line-buffer macro, at +6.82 and +6.85 ps, lie far from every change
and keep their nets. After routing, the stage reports every path within
0.5 ps of the bar at FF.

Spare island
------------

A new island, ``spare_apb``, is placed at (42, 8) um, between the APB
registers and the stall bits. Its mix covers release 1.2's gate map, which
needed 9 NAND2, 8 NOR2, 7 inverters, 3 AO22, a buffer, 2 flops and a
buffer for hold:

+-------------+-------+--------------------------------------------------+
| cell        | count | reason                                           |
+=============+=======+==================================================+
| ``NAND2x1`` | 12    | release 1.2 used 9                               |
+-------------+-------+--------------------------------------------------+
| ``NOR2x1``  | 12    | release 1.2 used 8                               |
+-------------+-------+--------------------------------------------------+
| ``INVx1``   | 8     | release 1.2 used 7                               |
+-------------+-------+--------------------------------------------------+
| ``AO22x1``  | 4     | release 1.2 used 3, as muxes and wide ORs        |
+-------------+-------+--------------------------------------------------+
| ``SDFHx1``  | 4     | release 1.2 used 2                               |
+-------------+-------+--------------------------------------------------+
| ``BUFx2``,  | 2, 2  | drive 2 and 4, for a long link or a hold delay   |
| ``BUFx4``   |       |                                                  |
+-------------+-------+--------------------------------------------------+
| ``TIELOx1`` | 6     | 92 spare inputs, at most 16 on each tie          |
+-------------+-------+--------------------------------------------------+

The cells are placed and held as release 1.1's islands are: inputs tied
low, outputs open, ``dont_touch``, flops off the clock tree and the scan
chains. The spare check covers the new island with this mix, cell by cell
and master by master, and holds each of its ties to 16 loads. The island's
flops, like the patch's, land where a scan flop fits.

Whether release 1.2's change would have fitted is a paper check against its
gate map (``scripts/island_fit.py``). It gives every gate and flop of the
map a cell of its kind in the island, the one nearest to the registers that
it connects to, and takes the half-perimeter of each net of the map. A net
that exists already, a tapped one or a register's output, is measured
whole, with every pin that it has and the new ones. At the planned point
(42, 8) um, with every cell on it, the longest is 31.5 um (``report_valid``
to the island), against the 40 um that a drive-1 cell carries within 200 ps
at SS. At (36, 8) um it would have been 36.9 um, since the inverted stall
bit 28 already spans 30 um. The stage's record runs the check again on the
placed island. The check does not route or time the map.

Routing
-------

Only nets that gain or lose a pin lose their wiring. They are routed in a
scratch copy of the layout in which every other net is a fixed net of
shapes, as in release 1.2, and their wiring is spliced into the patched
DEF. Release 1.2 widened every fixed clock wire on M4 and above by a track
in that copy, and its router then spent its rounds on some 92,000 overlaps
of those shapes with their neighbours. Here the track on each side of a
held clock wire, on M3 to M7 wherever no held shape lies on it, is taken
by a wire of a pinless net that exists in the scratch copy only, so the
changed nets cannot use it. A clock wire is a net typed as a clock or one
with a clock pin on it, since the 11 leaves of release 1.1's ECO are typed
as signals. The same is done beside the nets that are within 30 ps of the
slew limit at SS before the change, whose drivers cannot be resized. M3
stays open for 0.08 um around the changed nets' pins, for pin access. The
stage fails if a changed net runs on the track next to a clock wire for
more than two tracks on M4 to M7 (``flow/clock_clearance.tcl``). A spacing
rule on the changed nets was tried first and did not keep these tracks,
because the router applies it between routed nets only.

Signals stay on M2 to M7, off the reserved M7 bands, and the supply layers V7, M8, V8 and M9 do not change;
the stage compares the GDS with release 1.1's layer by layer and stops if
any of those four differs.

Timing by mode
--------------

The layout flow times one merged mode in which ``scan_en`` and
``test_mode`` are free. In that mode the APB reset reaches ``irq`` through
the reset synchronizer's test bypass within the reset's 909 ps bound, a path
that neither sign-off mode has: the functional mode holds ``test_mode`` at
0, and the shift mode bounds the reset at 10 ns. Release 1.2's flow
reported it at -92.6 ps. The ``eco-1.3`` stage therefore times the
functional and the shift mode each with sign-off's own constraints, and
repairs and reports by those alone. No exception is added.

Targets
-------

+---------------------------+----------+---------------------------------------------+
| figure                    | target   | made of                                     |
+===========================+==========+=============================================+
| cells added               | 200      | about 80 of the patch, 50 of the island,    |
|                           | at most  | hold buffers and repair buffers             |
+---------------------------+----------+---------------------------------------------+
| start cells removed       | 80       | dead gates of the old cones, each one       |
|                           | at most  | listed in the configuration                 |
+---------------------------+----------+---------------------------------------------+
| start cells moved         | 0        |                                             |
+---------------------------+----------+---------------------------------------------+
| start cells resized       | 0        |                                             |
+---------------------------+----------+---------------------------------------------+
| nets rerouted             | 400      | the patch's nets, the nets of removed       |
|                           | at most  | cells, scan links, the clock leaf, hold     |
|                           |          | buffers and the island's tie nets           |
+---------------------------+----------+---------------------------------------------+
| hold at FF                | +6.8 ps  | release 1.0's figure, every mode            |
|                           | or more  |                                             |
+---------------------------+----------+---------------------------------------------+
| setup, other hold, slew,  | limits   | every mode, at SS, TT and FF, on the        |
| capacitance, fanout       | met      | extracted layout                            |
+---------------------------+----------+---------------------------------------------+
| supply layers             | as       | no change on V7, M8, V8 or M9               |
|                           | release  |                                             |
|                           | 1.1      |                                             |
+---------------------------+----------+---------------------------------------------+

Release 1.3 result
------------------

Release 1.3 is signed off: the release run of ``167f568`` from a clean
checkout ended in ``SIGNOFF PASS dwb_1_3``, and every own check of the
release command passed (``runs/release_1_3b.rst``). Its layout is the one
first signed off at ``5aa22d9`` (``runs/release_1_3.rst``). The ECO added
163 cells and removed 11, moved and resized none, and rerouted 217 nets,
with V7 to M9 unchanged. Setup is +20.8 ps, hold at FF +6.82 ps, the worst
data slew 196.3 ps at SS and the clock slew 58.7 ps at TT, where release
1.1 had 59.0 ps. The first release run had missed the clock slew limit at
TT (62.7 ps) because new wires ran beside a clock leaf of the status
payload; two spacing rules on the changed nets did not keep them off, and
the third attempt, wires that take the free tracks beside clock wires and
beside the nets near the slew limit in the scratch routing, met it
(``runs/eco_1_3.rst``).

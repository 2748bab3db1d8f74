dX tile periods by width
========================

The period of back-to-back dX tiles was measured at commit ``9fb421d``,
cloned into a new folder with an empty build folder::

  make dx-period

The run (about 15 s) builds the dX period bench (``tb/period``) four times:
at four and at two lanes, each on the frozen RTL and bench (release 1.0's)
and on release 1.3's patched copy. For each shape five dX tiles run back to
back on one kernel slot, with the input offered at once and never stalled,
``m_axis_tready`` always 1, and each doorbell rung again until the queue
takes it. The period is the distance in ``clk`` cycles between the last
output beats of consecutive tiles; the four distances of each shape are
printed. The shapes are 32 rows at widths 1 to 12 and 16 with each of the
16 halo sets, 8 rows at widths 1, 4 and 32 without halos, 32x32 without
halos and 32x30 with all four. The scoreboard checked every output beat.

::

  lanes4: pass, 213 shapes
  lanes2: pass, 213 shapes
  lanes4-1.3: pass, 213 shapes
  lanes2-1.3: pass, 213 shapes
  # 4 lanes: release 1.3 gives the same periods
  # 2 lanes: release 1.3 gives the same periods

Summary
-------

``build/period/summary.txt``, written by ``scripts/period_table.py`` from
the PERIOD lines of the four runs (periods of 32-row tiles, issue count in
brackets; "issue + 37" where every period of the shape is the issue count
plus 37)::

  == 4 lanes
  columns  no side halo      both side halos
        1  858 (128)         920 (128)
        2  860 (256)         984 (256)
        3  892 (384)         1001 (384)
        4  894 (512)         1066 (512)
        5  957 (640)         1113 (640)
        6  973 (768)         1145 (768)
        7  992 (896)         1178 (896)
        8  1076 (1024)       1242 (1024)
        9  issue + 37        1309 (1152)
       10  issue + 37        1347 (1280)
       11  issue + 37        issue + 37
       12  issue + 37        issue + 37
  top and bottom halo rows add at most 7 cycles
  one side halo: between the two columns at every width
  consecutive periods of one shape differ by at most 4 cycles
  8x1 halos 0000: 234 234 234 234 (issue 32)
  8x4 halos 0000: 246 246 246 246 (issue 128)
  8x32 halos 0000: 1061 1061 1061 1061 (issue 1024)
  32x30 halos 1111: 3877 3877 3877 3877 (issue 3840)
  32x32 halos 0000: 4133 4133 4133 4133 (issue 4096)
  == 2 lanes
  columns  no side halo      both side halos
        1  860 (256)         860 (256)
        2  864 (512)         910 (512)
        3  914 (768)         960 (768)
        4  issue + 37        issue + 37
   ...
       12  issue + 37        issue + 37
  top and bottom halo rows add at most 4 cycles
  one side halo: between the two columns at every width
  consecutive periods of one shape differ by at most 4 cycles
  8x1 halos 0000: 236 236 236 236 (issue 64)
  8x4 halos 0000: 293 293 293 293 (issue 256)
  8x32 halos 0000: 2085 2085 2085 2085 (issue 2048)
  32x30 halos 1111: 7717 7717 7717 7717 (issue 7680)
  32x32 halos 0000: 8229 8229 8229 8229 (issue 8192)

The same summary gives, for each of the 16 halo sets (top, bottom, left,
right), the width from which every tile up to 16 columns runs at issue
count + 37: at four lanes 9 columns without a left halo and 11 with one,
whatever the other halos; at two lanes 4 columns in every set.

Reading
-------

The sequencer (``dwb_sequencer``) starts a half row only once the first
two columns of its three rows, 12 words, have been read on the line
buffer's fourth port. That read-ahead begins in the first issue cycle of
the previous half row, one word a cycle, and waits in a cycle where the
issue reads the same bank. A half row therefore lasts at least 13 cycles.
At four lanes a half row issues for 2W cycles and at two lanes for 4W, so
half rows of up to 6 columns at four lanes and up to 3 at two lanes are
paced by the read-ahead; the 26 cycles a row of a 32x1 tile at four lanes
are two half rows of 13. Up to 8 columns at four lanes the issue's reads
delay the read-ahead enough to add cycles. With a left halo the
read-ahead's first column is read from the line buffer rather than zero,
so it meets the issue's reads more often, which is why the extra cycles
reach 10 columns there. At two lanes the side halos add cycles at
2 columns (a right halo: 910 against 864) and at 3 (both halos: 960
against 914), which this reading does not explain. This reading of the RTL agrees with the measured
periods; it was not traced cycle by cycle in a waveform.

Between tiles, 37 cycles pass without issue (the kernel read), as the
32x32 periods of 4,133 and 8,229 show.

At ``93aed84`` the bench's halo-set loop was rewritten so that Verilator
builds it too. ``make dx-period`` there gives the same summary, and a
Verilator build of the bench on the frozen RTL at four lanes printed the
same 213 PERIOD lines and BENCH PASS (``verilator --binary --timing`` with
the options of ``make bench-verilator``, top ``dwb_tb_period``).

Not run: widths 13 to 15 and 17 to 32 at 32 rows apart from 32x32 and
32x30, halo sets at fewer rows, and gate-level timing of these runs.

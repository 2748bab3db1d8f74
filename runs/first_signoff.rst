First whole sign-off run
========================

The whole sign-off ran once on route-2's layout (commit ``19f9a2e``), as
``signoff run signoff/dwb.toml -j 4 -D build=<route-2's folder>``. It took
about an hour at four jobs, most of it in DRC (77 of the die's 384 windows)
and gate-level simulation. Of 29 checks that apply, 26 passed; electrical and
constrained failed, and record has no figures to compare with yet::

  SIGNOFF FAIL dwb (not signed off): 26 passed; failed: electrical,
    constrained, record; not applicable: frozen, antenna, rebuilt, levels, faults


  PASS  lvs          7 of 7     PASS  equiv       6 of 6
  PASS  crossings    8 of 8     PASS  rtl         7 of 7
  PASS  routing      6 of 6     PASS  drc         3 of 3
  PASS  slack       36 of 36    PASS  clocks     16 of 16
  PASS  power        4 of 4     PASS  ir          2 of 2
  PASS  gatesim                 PASS  mutants
  PASS  coverage     3 of 3     PASS  bench      16 of 16
  FAIL  electrical  18 of 19
        fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
  FAIL  constrained 18 of 19
        fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], ...

Timing repair had removed the buffer that the scan stage put on
m_axis_tready, whose 360 ps budget feeds the output credit counter, so the
port met logic directly. The scan stage now marks every input port's buffer
as fixed. The scan inputs had no delay in the functional mode: the early
check on the placed design could not see it, because the chains were not yet
stitched and the inputs drove nothing. The functional SDC now gives them
delays; with scan_en at 0 the first flop of each chain ignores them.

route-3 is the layout rerun from the scan stage with the port buffers kept
(before the SDC change). Sign-off's timing checks on it::

  PASS  electrical   19 of 19 items passed
  PASS  slack        36 of 36 items passed
  figures: period_ns=0.909 setup_slack_ns=0.021889 hold_slack_ns=0.005454

==================================== ================= =================
figure (sign-off)                    route-2           route-3
==================================== ================= =================
port_buffers                         1 port missing    none missing
setup slack, worst mode and corner   +31.1 ps          +21.9 ps
hold slack, worst mode and corner    +6.4 ps           +5.5 ps
power at TT, workload run            102.06 mW         not run
static IR drop, VDD / VSS            1.21% / 1.06%     not run
DRC markers (judged rules)           0                 not run
router violations                    0                 not run
==================================== ================= =================

The IR drop above was fed over all 19 M9 supply pin shapes of each net and
with the Liberty power of the macros only. The specification asks for feed
points spaced like the NPU top's bumps and for the macros' estimated power
(3 mW a 256x64 bank, 2 mW a 128x64 bank) where Liberty gives less; neither is
configured yet, so the figure is not the specification's and stays open.
All SRAM figures rest on typical-only abstract models and are estimates.

Not run on route-3: the whole sign-off. The next run is the whole sign-off
on the layout of the commit after ``e415572``, with --record.
